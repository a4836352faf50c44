#!/bin/bash
# ------------------------------------------------------------------
# run.sh
# Island check on a layout with one island removed
# ------------------------------------------------------------------

set -u
if [ $# -ne 4 ]; then
    echo "usage: run.sh LAYOUT_DEF LEF_DIR BOUND_UM WORK_DIR"
    exit 2
fi
case_dir=$(cd "$(dirname "$0")" && pwd)
checks=$(cd "$case_dir/../../../checks" && pwd)
layout=$1
lef_dir=$2
bound=$3
work=$4
mkdir -p "$work"

python3 "$case_dir/make_bad.py" --lef-dir "$lef_dir" "$layout" "$work/island_bad.def" > "$work/make_bad.log" 2>&1 || {
    cat "$work/make_bad.log"
    echo "island_bad: could not remove an island (see $work/make_bad.log)"
    exit 1
}
grep "island .* removed;" "$work/make_bad.log"

python3 "$checks/island_check.py" --lef-dir "$lef_dir" --bound "$bound" --report "$work/island_report.txt" \
    "$work/island_bad.def" > "$work/check.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) |^worst" "$work/check.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL " "$work/check.log"; then
    echo "island_bad: the check passed a layout with an island removed"
    exit 1
fi
if ! grep -q "^  fault: .* standard cells lie farther than" "$work/check.log"; then
    echo "island_bad: the check failed, but not on the distance to an island"
    exit 1
fi
echo "island_bad: the check failed on the removed island, as it must"
