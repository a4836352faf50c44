# ------------------------------------------------------------------
# cts_post.tcl
# SRAM clocks, trunk rule, port budgets on the tree, repair
# ------------------------------------------------------------------

source $::env(PALMAS_ROOT)/flow/clock_tree.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Register leaves
# ------------------------------------------------------------------

# A leaf is a tree cell that drives register clock pins and hangs on a
# port's clock through buffers and inverters alone.
array unset port_of
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![info exists port_of($name)]} {
        set port_of($name) [palmas_clock_port $net]
        set driver [palmas_net_driver $net]
        if {$port_of($name) ne "" && [string match *dbITerm* $driver]} {
            lappend leaves [list [$driver getInst] $port_of($name)]
        }
    }
}

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

# Each SRAM gets a strong buffer of the nearest register leaf's type,
# driven from that leaf's own input net, so that its clock arrives
# with the registers'. An SRAM clock pin takes 25 fF, as much as fifty
# register clock pins.
set pins_of {}
foreach entry $::palmas_sram_clock_pins {
    lassign $entry inst_name pin_name port
    dict lappend pins_of $inst_name [list $pin_name $port]
}

set count 0
dict for {inst_name pins} $pins_of {
    set inst [$block findInst $inst_name]
    set port [lindex $pins 0 1]
    set iterm [$inst findITerm [lindex $pins 0 0]]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set best 0
    foreach entry $leaves {
        lassign $entry leaf leaf_port
        if {$leaf_port ne $port} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 941 "No register leaf of $port for $inst_name"
    }

    set parent [[lindex [palmas_inputs $nearest] 0] getNet]
    regexp {_ASAP7_75t_(\w+)$} [[$nearest getMaster] getName] -> vt
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
    if {![string match BUF* [[$nearest getMaster] getName]] || $master eq "NULL"} {
        utl::error FLW 942 "Leaf [$nearest getName] of $inst_name is no buffer"
    }
    set copy [odb::dbInst_create $block $master "sram_clock_[incr count]"]
    set net  [odb::dbNet_create $block "sram_clock_net_$count"]
    $net setSigType CLOCK
    [lindex [palmas_inputs $copy] 0] connect $parent
    [palmas_output $copy] connect $net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $net
    }
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
}
global_connect
utl::report "Clock: $count SRAMs hung on register leaves"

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

set trunk_count [palmas_route_trunk clk]
utl::report "Clock: $trunk_count trunk nets of clk on M5 to M7 with a double rule"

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
