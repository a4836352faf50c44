#!/bin/bash
# ------------------------------------------------------------------
# run_check_bad.sh
# One layout check on a layout with a laid-in fault
# ------------------------------------------------------------------

set -u
if [ $# -lt 5 ]; then
    echo "usage: run_check_bad.sh CASE_DIR CHECK LAYOUT_DEF PLATFORM_DIR WORK_DIR [NAME=VALUE ..]"
    exit 2
fi
case_dir=$(cd "$1" && pwd)
check=$2
layout=$3
platform=$4
work=$5
shift 5
name=$(basename "$case_dir")
mkdir -p "$work"

cat > "$work/make_bad.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $layout
source $case_dir/edits.tcl
write_def $work/bad.def
TCL
openroad -exit -no_splash "$work/make_bad.tcl" > "$work/make_bad.log" 2>&1 || {
    echo "$name: could not lay in the fault (see $work/make_bad.log)"
    exit 1
}

env "$@" PALMAS_DEF="$work/bad.def" PALMAS_PLATFORM="$platform" \
    openroad -exit -no_splash "$check" > "$work/check.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/check.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL " "$work/check.log"; then
    echo "$name: the check passed a faulty layout"
    exit 1
fi
echo "$name: the check failed on the laid-in fault, as it must"
