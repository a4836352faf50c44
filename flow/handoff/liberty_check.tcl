# ------------------------------------------------------------------
# liberty_check.tcl
# Timing models read, complete and ordered by corner
# ------------------------------------------------------------------

# PALMAS_MODE=shift checks the shift-mode models instead.
set mode func
if {[info exists ::env(PALMAS_MODE)] && $::env(PALMAS_MODE) ne ""} {
    set mode $::env(PALMAS_MODE)
}
set label [expr {$mode eq "func" ? "timing models" : "timing models $mode"}]

proc give_up {text} {
    puts "FAIL $::label: $text"
    exit 1
}

foreach name {PALMAS_PLATFORM PALMAS_LIBERTY_DIR PALMAS_LEF PALMAS_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set corners {SS TT FF}
set period  740.7

set handoff_top palmas_rtr
if {[info exists ::env(PALMAS_TOP)] && $::env(PALMAS_TOP) ne ""} {
    set handoff_top $::env(PALMAS_TOP)
}
set model_name [expr {$mode eq "func" ? $handoff_top : "${handoff_top}_$mode"}]

# Signal pins of the abstract, which the models must match
set channel [open $::env(PALMAS_LEF) r]
set ports {}
foreach {-> name} [regexp -all -inline -line {^  PIN (\S+)$} [read $channel]] {
    if {$name ni {VDD VSS}} {
        lappend ports $name
    }
}
close $channel
if {![llength $ports]} {
    give_up "$::env(PALMAS_LEF) has no signal pin"
}

# ------------------------------------------------------------------
# Models
# ------------------------------------------------------------------

define_corners {*}$corners
set arcs {}
foreach corner $corners {
    set path [file join $::env(PALMAS_LIBERTY_DIR) ${model_name}_$corner.lib]
    if {![file exists $path]} {
        give_up "no model at $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    dict set arcs $corner [regexp -all {\mtiming\s*\(\s*\)} $text]
    set pins [regexp -all {\mpin\s*\(} $text]
    if {$pins != [llength $ports]} {
        give_up "${model_name}_$corner has $pins pins, the abstract [llength $ports]"
    }
    if {[catch {read_liberty -corner $corner $path} message]} {
        give_up "$path could not be read: $message"
    }
}

# A one-instance top, clocked at the core period, times a sample of
# the model's arcs on the abstract: clock to a crossbar output, and the
# grant's setup and hold, all from the block's own clk pin.
read_lef $::env(PALMAS_PLATFORM)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PALMAS_LEF)
file mkdir $::env(PALMAS_WORK)
set top [file join $::env(PALMAS_WORK) model_top.v]
set channel [open $top w]
puts $channel "module model_top (clk, sa0_gnt, xb0_valid);"
puts $channel "  input clk, sa0_gnt;"
puts $channel "  output xb0_valid;"
puts $channel "  $::handoff_top block (.clk(clk), .sa0_gnt(sa0_gnt), .xb0_valid(xb0_valid));"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design model_top

create_clock -name clk -period $period [get_ports clk]
set_input_transition 10 [all_inputs]
set_input_delay 0 -clock clk [get_ports sa0_gnt]
set_output_delay 0 -clock clk [get_ports xb0_valid]
set_load 4 [get_ports xb0_valid]
set_propagated_clock [all_clocks]

# Arrival and slack of the worst path. With -scenes the report keeps
# its full form whatever -format asks.
proc figure {corner side args} {
    with_output_to_variable text [list report_checks -scenes $corner -path_delay $side {*}$args]
    if {![regexp {(-?\d+\.\d+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?\d+\.\d+)\s+slack} $text -> slack]} {
        give_up "no $side path $args at $corner"
    }
    return [list $arrival $slack]
}

set output {}
foreach corner $corners {
    lassign [figure $corner max -to [get_ports xb0_valid]] late_output
    lassign [figure $corner min -to [get_ports xb0_valid]] early_output
    lassign [figure $corner max -from [get_ports sa0_gnt]] -> setup_slack
    lassign [figure $corner min -from [get_ports sa0_gnt]] -> hold_slack
    dict set output $corner $late_output
    puts [format "      %s: %d arcs, clk to xb0_valid %.1f ps late, %.1f ps early; sa0_gnt setup %.1f ps, hold %.1f ps" \
              $corner [dict get $arcs $corner] $late_output $early_output \
              [expr {$period - $setup_slack}] [expr {-$hold_slack}]]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength [lsort -unique [dict values $arcs]]] != 1} {
    give_up "the corners have different arcs ([dict values $arcs])"
}
set ss [dict get $output SS]
set tt [dict get $output TT]
set ff [dict get $output FF]
if {!($ss > $tt && $tt > $ff)} {
    give_up "clock to output is not slowest at SS and fastest at FF ($ss, $tt, $ff ps)"
}
puts "PASS $label: [llength $ports] pins and [dict get $arcs SS] arcs at each corner, clock to output falls from SS to FF"
