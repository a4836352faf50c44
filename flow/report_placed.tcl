# ------------------------------------------------------------------
# report_placed.tcl
# Placed timing at the slow corner in functional mode
# ------------------------------------------------------------------

set platform $::env(PALMAS_PLATFORM)
set lib_dir  $platform/lib/NLDM
set report   $::env(PALMAS_REPORTS)/placed_timing.txt

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(PALMAS_RESULTS)/3_place.odb

# The sign-off view of the functional mode: scan_en held at 0, ideal
# clocks with the planned insertion delay.
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(PALMAS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report w]
puts $out "Placed design, slow corner, functional mode, ideal clocks"
puts $out ""
puts $out [format "%-28s %10d" "placed cells" $cells]
puts $out [format "%-28s %10.1f" "cell area (um2)" $cell_area]
puts $out [format "%-28s %10.1f" "macro area (um2)" $macro_area]
puts $out [format "%-28s %10.1f" "utilization (%)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "%-28s %10.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
puts $out [format "%-28s %10.1f" "WNS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-28s %10.1f" "TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# grant to buffer read address, grant to flit output register, then
# the ten worst endpoints of each group
set grants         [get_ports {sa*_gnt sa*_gnt_vc*}]
set read_addresses [get_pins {*u_buffer.u_slice*.u_macro/raddr_in[*]}]
set flit_registers [get_pins {*u_switch.xb_data*/D}]

report_checks -path_delay max -from $grants -to $read_addresses -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -from $grants -to $flit_registers -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
