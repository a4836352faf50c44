# ------------------------------------------------------------------
# grt_pre.tcl
# Clock trunk layers and clock wire values before global routing
# ------------------------------------------------------------------

source $::env(PALMAS_ROOT)/flow/clock_tree.tcl

# The trunk rule is kept in the database, but the layers asked for are
# not, so the trunk nets are found by their rule again.
set trunk {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "palmas_trunk"} {
        lappend trunk [$net getName]
    }
}
if {![llength $trunk]} {
    utl::error FLW 950 "No net carries the clock trunk rule"
}
if {[palmas_hold_trunk_layers $trunk]} {
    utl::report "Clock: [llength $trunk] trunk nets held to M5 to M7"
} else {
    utl::report "Clock: [llength $trunk] trunk nets on the clock layers"
}

palmas_clock_wire_rc

# ------------------------------------------------------------------
# Capacity of the upper layers
# ------------------------------------------------------------------

# Over the macro columns M6 is the only horizontal layer, and the link
# buses of ports 1 to 3 and 4 to 6 cross their neighbours' columns on
# it. The platform keeps back a quarter of every layer for the
# detailed router, but M6 and M7 hold no cell pins and their straps
# are already blockages. M6 keeps back nothing: at 0.15 and at 0.10,
# 7 to 40 gcell edges over the columns' edges stayed over the adjusted
# capacity, all with free tracks.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15

# ------------------------------------------------------------------
# A buffer at every port
# ------------------------------------------------------------------

# Timing repair can fold a port's buffer into the logic behind it, and
# the scan chains end on their flops' outputs. Each signal port that
# meets logic gets a buffer of its own here, kept from later repair.
# The port keeps its net, so that the netlist's port and net names
# agree, and the logic moves to a new net behind the buffer. An input
# that no logic reads gets none.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set added 0
set unread {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set cells [$net getITerms]
    if {![llength $cells]} {
        lappend unread [$bterm getName]
        continue
    }
    if {[llength $cells] == 1 && [regexp {^(BUF|HB)} [[[[lindex $cells 0] getInst] getMaster] getName]]
        && [llength [$net getBTerms]] == 1} {
        continue
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_[incr added]"]
    set inner_net [odb::dbNet_create $block "port_net_$added"]
    foreach iterm $cells {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {min(max([$box xMin], 2000), [[$block getDieArea] xMax] - 4000)}] \
                        [expr {min(max([$box yMin], 2000), [[$block getDieArea] yMax] - 4000)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
}
if {$added} {
    global_connect
    detailed_placement
}
utl::report "Ports: $added buffers added where a port met logic, [llength $unread] inputs read by no logic"
