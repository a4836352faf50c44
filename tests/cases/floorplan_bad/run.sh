#!/bin/bash
# ------------------------------------------------------------------
# run.sh
# Floorplan check on a placed design with laid-in faults
# ------------------------------------------------------------------

set -u
if [ $# -ne 4 ]; then
    echo "usage: run.sh PLACED_DEF PLATFORM_DIR OUTLINE WORK_DIR"
    exit 2
fi
case_dir=$(cd "$(dirname "$0")" && pwd)
placed_def=$1
platform=$2
outline=$3
work=$4
mkdir -p "$work"

cat > "$work/make_bad.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $placed_def
source $case_dir/edits.tcl
write_def $work/floorplan_bad.def
TCL
openroad -exit -no_splash "$work/make_bad.tcl" > "$work/make_bad.log" 2>&1 || {
    echo "floorplan_bad: could not lay in the faults (see $work/make_bad.log)"
    exit 1
}

# A derivative passes its settings files in PALMAS_CONFIG. A last file
# names a frozen core one site wider and one row taller than the
# layout's, which the check must fail.
core_width=$(awk '$1 == "core_width_um" {printf "%.3f", $2 + 0.054}' "$outline")
core_height=$(awk '$1 == "core_height_um" {printf "%.3f", $2 + 0.27}' "$outline")
if [ -z "$core_width" ] || [ -z "$core_height" ]; then
    echo "floorplan_bad: $outline records no core"
    exit 1
fi
printf 'export PALMAS_CORE_WIDTH = %s\nexport PALMAS_CORE_HEIGHT = %s\n' "$core_width" "$core_height" > "$work/frozen_bad.mk"
PALMAS_DEF=$work/floorplan_bad.def PALMAS_PLATFORM=$platform PALMAS_CONFIG="${PALMAS_CONFIG:-flow/config.mk} $work/frozen_bad.mk" \
PALMAS_OUTLINE=$outline openroad -exit -no_splash checks/floorplan_check.tcl > "$work/check.log" 2>&1
status=$?
grep -E "^(FAIL|ok|info) " "$work/check.log"

result=0
if [ $status -eq 0 ]; then
    echo "floorplan_bad: the check passed a faulty layout"
    result=1
fi
for expected in "macro keep-out" "macro orientation" "channels under" "ports on the wrong edge" "complete scan chains" "frozen core"; do
    if ! grep -q "^FAIL .*$expected" "$work/check.log"; then
        echo "floorplan_bad: no failure for '$expected'"
        result=1
    fi
done
[ $result -eq 0 ] && echo "floorplan_bad: the check failed on every laid-in fault, as it must"
exit $result
