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

# Each SRAM is clocked like the registers that take its read data. The
# path of the nearest such register, from the last tree net ahead of
# its clock gate down to the register, is copied with buffers of the
# same strength in the same places, the last one at the SRAM's clock
# pin. The SRAM then has the register's depth and share of wire, and
# its arrival follows the registers at every corner. A clock gate is
# copied as an RVT buffer, since the gate itself is RVT.
set gate_copy_master BUFx2_ASAP7_75t_R

proc palmas_capture_register {inst x y} {
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    set best ""
    set best_distance 1e12
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || ![llength [get_pins -of_objects $cell -filter "is_register_clock"]]} {
            continue
        }
        set register [sta::sta_to_db_inst $cell]
        lassign [$register getLocation] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    return $best
}

# Cells from the register up to and including its clock gate, and the
# net that feeds the gate. An ungated register gives its leaf buffer
# and the net above it.
proc palmas_register_clock_path {register} {
    set net [[$register findITerm CLK] getNet]
    set cells {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [palmas_net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            lappend cells $cell
            return [list [lreverse $cells] [[$cell findITerm CLK] getNet]]
        }
        if {![palmas_is_tree_cell $master]} {
            break
        }
        lappend cells $cell
        set net [[lindex [palmas_inputs $cell] 0] getNet]
    }
    set leaf [lindex $cells 0]
    return [list [list $leaf] [[lindex [palmas_inputs $leaf] 0] getNet]]
}

set pins_of {}
foreach entry $::palmas_sram_clock_pins {
    lassign $entry inst_name pin_name port
    if {$port ne "clk"} {
        utl::error FLW 941 "$inst_name/$pin_name is clocked by $port, not clk"
    }
    dict lappend pins_of $inst_name $pin_name
}

set sram_chains {}
set count 0
dict for {inst_name pins} $pins_of {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set register [palmas_capture_register $inst $x $y]
    if {$register eq ""} {
        utl::error FLW 942 "No register takes the read data of $inst_name"
    }
    lassign [palmas_register_clock_path $register] path tap_net
    incr count

    set net $tap_net
    set chain {}
    foreach cell $path stage [lrange {a b c d e f g h} 0 [expr {[llength $path] - 1}]] {
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set master $gate_copy_master
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_clock_${count}_$stage"]
        [lindex [palmas_inputs $buffer] 0] connect $net
        set net [odb::dbNet_create $block "sram_clock_net_${count}_$stage"]
        $net setSigType CLOCK
        [palmas_output $buffer] connect $net
        if {$cell eq [lindex $path end]} {
            $buffer setLocation $x $y
        } else {
            $buffer setLocation {*}[$cell getLocation]
        }
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
    }
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend sram_chains [list $inst $chain]
    utl::report [format "Clock: %s follows %s (%s)" $inst_name [$register getName] \
                     [join [lmap cell $path {[$cell getMaster] getName}] " "]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# SRAM taps on the worse corner
# ------------------------------------------------------------------

# Where an SRAM still lands away from the register mean, its first
# buffer moves to another tree net within 15 um, ahead of every gate,
# chosen on the worse of the slow and fast corners' offsets.
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![palmas_is_tree_cell [[$cell getMaster] getName]]
            || [string match sram_clock_* [$cell getName]]} {
            continue
        }
        set output [palmas_output $cell]
        set pin [get_pins [$cell getName]/[[$output getMTerm] getName]]
        dict set taps [$output getNet] [list $cell [lmap scene [palmas_scenes] {palmas_arrival $pin $scene}]]
        lappend pending [$output getNet]
    }
}

set means [palmas_register_means]
palmas_report_sram_clocks "Clock before tap choice" $means
foreach round {1 2} {
    set moved 0
    foreach entry $sram_chains {
        lassign $entry inst chain
        set first [lindex [palmas_inputs [lindex $chain 0]] 0]
        set net [$first getNet]
        if {![dict exists $taps $net]} {
            continue
        }
        set pin [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] 0]
        set offsets [lmap scene [palmas_scenes] {expr {[palmas_arrival $pin $scene] - [dict get $means $scene]}}]
        set arrivals [lindex [dict get $taps $net] 1]
        lassign [[lindex $chain 0] getLocation] x y
        set best $net
        set best_worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
        if {$best_worst < 5.0} {
            continue
        }
        dict for {candidate tap} $taps {
            lassign $tap cell candidate_arrivals
            lassign [$cell getLocation] tap_x tap_y
            if {abs($tap_x - $x) + abs($tap_y - $y) > 15000} {
                continue
            }
            set worst [tcl::mathfunc::max {*}[lmap offset $offsets arrival $arrivals candidate_arrival $candidate_arrivals {
                expr {abs($offset + $candidate_arrival - $arrival)}}]]
            if {$worst < $best_worst - 3.0} {
                set best $candidate
                set best_worst $worst
            }
        }
        if {$best ne $net} {
            $first disconnect
            $first connect $best
            incr moved
        }
    }
    estimate_parasitics -placement
    utl::report "Clock: round $round moved $moved SRAM taps"
}
palmas_report_sram_clocks "Clock after tap choice" $means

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
