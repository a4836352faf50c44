# ------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of palmas_rtr at the slow corner
# ------------------------------------------------------------------

set separator [lsearch -exact $argv --]
if {$separator < 3} {
    puts stderr "usage: gatesyn tools/synth.tcl PLATFORM_DIR SDC OUT_DIR \[NAME=VALUE ..\] -- RTL_FILES.."
    exit 2
}
lassign $argv platform_dir sdc_file out_dir
set parameters [lrange $argv 3 [expr {$separator - 1}]]
set rtl_files  [lrange $argv [expr {$separator + 1}] end]
file mkdir $out_dir

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# ASAP7 cells come first, since the first library sets the units
# (ps, fF); the SRAM views in ns and pF follow.
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach vt {R L SL} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib

# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop)
# are barred, so that every register can be swapped for an SDFH or
# SDFL after the floorplan. Scan flops and clock gates come only from
# the RTL and that swap.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQN*
}
read_liberty -dont_use $barred {*}$libraries

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeram7_256x32.lef

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# NAME=VALUE words set top parameters, but FLOORPLAN names a DEF of
# the floorplan, whose pins and macros give the wire estimate, THREADS
# the thread count and TOP the top module.
set top palmas_rtr
foreach parameter $parameters {
    regexp {^TOP=(\w+)$} $parameter -> top
}
set read_options [list -top $top -ignore_assertions]
foreach parameter $parameters {
    if {[regexp {^TOP=} $parameter]} {
        continue
    } elseif {[regexp {^FLOORPLAN=(.+)$} $parameter -> floorplan_def]} {
        read_def $floorplan_def
    } elseif {[regexp {^THREADS=(\d+)$} $parameter -> threads]} {
        set_thread_count $threads
    } else {
        lappend read_options -parameter $parameter
    }
}
read_rtl {*}$read_options {*}$rtl_files

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results
report_results           > $out_dir/results.txt
report_estimate          > $out_dir/estimate.txt
report_cell_usage -flat  > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
