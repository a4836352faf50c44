# ------------------------------------------------------------------
# cts_post.tcl
# SRAM clocks, trunk rule, port budgets on the tree, repair
# ------------------------------------------------------------------

source $::env(PALMAS_ROOT)/flow/clock_tree.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# The root buffer at the clk pin and the first branch point above it
# are set on the spine between slots 3 and 4, so that the trunk runs
# straight north along it before it branches east and west.
source $::env(PALMAS_ROOT)/flow/slots.tcl
set dbu [$block getDbUnitsPerMicron]
set spine_x [expr {round([dict get [palmas_slots] spine_x] * $dbu)}]
set net [[$block findBTerm clk] getNet]
foreach level {root branch} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [palmas_is_tree_cell [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        utl::warn FLW 943 "The clk tree has [llength $loads] cells at its $level level; the trunk is left as built"
        break
    }
    set cell [lindex $loads 0]
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$spine_x - [[$cell getMaster] getWidth] / 2}] $y
    utl::report [format "Clock: %s %s at (%.1f, %.1f) um" $level [$cell getName] \
                     [expr {double($spine_x) / $dbu}] [expr {double($y) / $dbu}]]
    set net [[palmas_output $cell] getNet]
}

# ------------------------------------------------------------------
# Port budgets on the tree
# ------------------------------------------------------------------

# The SDC is read again once the tree stands, so that port delays
# count from the registers' mean clock arrival, and the planned ideal
# latency goes.
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(PALMAS_SDC)
set_propagated_clock [all_clocks]
palmas_clock_wire_rc
estimate_parasitics -placement

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

# Each SRAM gets a strong buffer, driven from the net of the clk tree
# nearby whose arrival, plus that buffer's delay, comes nearest the
# registers' mean. An SRAM clock pin takes 25 fF, as much as fifty
# register clock pins, and an SRAM clocked late misses hold at its
# inputs from the grant ports.
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"
        && ![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

# taps: tree cells of clk ahead of any gate, by place and arrival
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![palmas_is_tree_cell [[$inst getMaster] getName]]} {
            continue
        }
        set output [palmas_output $inst]
        lappend taps [list $inst [$output getNet] \
                          [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]]
        lappend pending [$output getNet]
    }
}

# The wire from a tap to the buffer adds about 0.45 ps/um at the slow
# corner, and as much at the fast one. Cells are twice as fast there,
# so a long tap wire puts an SRAM 40 ps behind the registers at the
# fast corner while it is ahead of them at the slow one, and the grant
# paths into it lose their hold window. Taps are therefore taken
# within 10 um of the nearest one, and each um counts as much as a ps
# of arrival.
proc palmas_best_tap {taps x y delay target} {
    set nearest 1e9
    foreach tap $taps {
        lassign [[lindex $tap 0] getLocation] tap_x tap_y
        set nearest [expr {min($nearest, (abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0)}]
    }
    set best ""
    set best_cost 0
    foreach tap $taps {
        lassign $tap inst net arrival
        lassign [$inst getLocation] tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        if {$distance > $nearest + 10} {
            continue
        }
        set cost [expr {abs($arrival + $delay + 0.45 * $distance - $target) + $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

set pins_of {}
foreach entry $::palmas_sram_clock_pins {
    lassign $entry inst_name pin_name port
    if {$port ne "clk"} {
        utl::error FLW 941 "$inst_name/$pin_name is clocked by $port, not clk"
    }
    dict lappend pins_of $inst_name $pin_name
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_buffers {}
set count 0
dict for {inst_name pins} $pins_of {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap [palmas_best_tap $taps $x $y 40.0 $mean_arrival]
    if {$tap eq ""} {
        utl::error FLW 942 "No clk tree net found for $inst_name"
    }

    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_[incr count]"]
    set net [odb::dbNet_create $block "sram_clock_net_$count"]
    $net setSigType CLOCK
    [lindex [palmas_inputs $buffer] 0] connect [lindex $tap 1]
    [palmas_output $buffer] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer $inst [lindex $pins 0] $x $y $tap]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Each buffer's own delay, once known, picks its tap again.
set moved 0
foreach entry $sram_buffers {
    lassign $entry buffer inst pin x y tap
    set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
                     - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    set better [palmas_best_tap $taps $x $y $delay $mean_arrival]
    if {[lindex $better 1] ne [lindex $tap 1]} {
        set input [lindex [palmas_inputs $buffer] 0]
        $input disconnect
        $input connect [lindex $better 1]
        incr moved
    }
}
estimate_parasitics -placement
utl::report [format "Clock: %d SRAMs hung on the clk tree (%d taps moved), register mean arrival %.1f ps" \
                 $count $moved $mean_arrival]

# Inputs with under 100 ps of setup slack, the grant paths, cannot be
# padded for hold without costing setup. An SRAM whose such inputs
# miss hold is clocked earlier, and one short of setup later, by half
# the difference of their worst setup and hold slack, at most 30 ps.
set skewed 0
foreach entry $sram_buffers {
    lassign $entry buffer inst pin x y tap
    set setup_slack 1e9
    set hold_slack 1e9
    foreach data [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[get_property $data is_clock] || [get_property $data slack_max] > 100.0} {
            continue
        }
        set setup_slack [expr {min($setup_slack, [get_property $data slack_max])}]
        set hold_slack  [expr {min($hold_slack,  [get_property $data slack_min])}]
    }
    if {$setup_slack > 1e8} {
        continue
    }
    set shift [expr {max(-30.0, min(30.0, ($hold_slack - $setup_slack) / 2))}]
    if {abs($shift) < 5.0} {
        continue
    }
    set input  [lindex [palmas_inputs $buffer] 0]
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    set driver [palmas_net_driver [$input getNet]]
    set tap_arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set better [palmas_best_tap $taps $x $y [expr {$arrival - $tap_arrival}] [expr {$arrival + $shift}]]
    if {$better ne "" && [lindex $better 1] ne [$input getNet]} {
        $input disconnect
        $input connect [lindex $better 1]
        incr skewed
    }
}
estimate_parasitics -placement
utl::report "Clock: $skewed SRAM clocks moved for their setup and hold slack"

set trunk_count [palmas_route_trunk clk]
utl::report "Clock: $trunk_count trunk nets of clk on M5 to M7 with a double rule"


report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr cells
    }
}
utl::report "Cells: $cells placed, macros, taps, fill and decap aside"
