#!/bin/bash
# ------------------------------------------------------------------
# run.sh
# Island check on small layouts with laid-in faults
# ------------------------------------------------------------------

set -u
if [ $# -ne 2 ]; then
    echo "usage: run.sh LEF_DIR WORK_DIR"
    exit 2
fi
case_dir=$(cd "$(dirname "$0")" && pwd)
checks=$(cd "$case_dir/../../../checks" && pwd)
lef_dir=$1
work=$2
mkdir -p "$work"

# case, bound (um) and a fault the check must name; ok.def passes at
# 30 um, so its run at 10 um fails on distance alone.
cases=(
    "tied_output  30 spare_0_nand1 Y is on net spare_0_lo"
    "tied_output  30 spare_1_inv0 Y is on net spare_1_inv0_y"
    "clocked_flop 30 spare_1_flop0 CLK is on clk_leaf"
    "scan_chain   30 spare_0_flop1 SI is on n_q"
    "scan_chain   30 spare_0_flop1 QN is on net scan_out"
    "ok           10 standard cells lie farther than 10.0 um"
)

result=0
python3 "$checks/island_check.py" --lef-dir "$lef_dir" "$case_dir/ok.def" > "$work/ok.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/ok.log"
if [ $status -ne 0 ]; then
    echo "island_faults: the check failed ok.def, which has no fault"
    result=1
fi
for entry in "${cases[@]}"; do
    read -r name bound expected <<< "$entry"
    log="$work/${name}_$bound.log"
    python3 "$checks/island_check.py" --lef-dir "$lef_dir" --bound "$bound" "$case_dir/$name.def" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] || ! grep -q "^FAIL " "$log"; then
        echo "island_faults: the check passed $name.def at $bound um"
        result=1
    elif ! grep "^  fault: " "$log" | grep -qF "$expected"; then
        echo "island_faults: $name.def failed, but without '$expected'"
        result=1
    else
        echo "island_faults: $name.def failed with '$expected'"
    fi
done
[ $result -eq 0 ] && echo "island_faults: the check failed on every laid-in fault, as it must"
exit $result
