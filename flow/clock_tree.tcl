# ------------------------------------------------------------------
# clock_tree.tcl
# Clock wire values, tree tracing and trunk nets
# ------------------------------------------------------------------

# Clock wires below the trunk run on M4 (horizontal) and M5 (vertical).
proc palmas_clock_wire_rc {} {
    set_wire_rc -clock -layers {M4 M5}
}

proc palmas_net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc palmas_is_tree_cell {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

# Port whose clock reaches a net through buffers and inverters alone,
# or "" behind a clock gate or other logic
proc palmas_clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        set driver [palmas_net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        if {![palmas_is_tree_cell [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[lindex [palmas_inputs $inst] 0] getNet]
    }
    return ""
}

proc palmas_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc palmas_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets of a port's tree, gates excluded, that feed only tree cells and
# clock gates: the trunk and its branches above the leaves
proc palmas_trunk_nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set trunk {}
    set pending [list $start]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[palmas_is_tree_cell $master]} {
                lappend below [[palmas_output $inst] getNet]
            } elseif {![string match ICG* $master]} {
                set leaf 1
            }
        }
        if {!$leaf && [llength $below]} {
            lappend trunk $net
            lappend pending {*}$below
        }
    }
    return $trunk
}

# The trunk gets double width and spacing on M5 to M7, where the
# straps leave room and the resistance is lowest.
proc palmas_route_trunk {port} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule palmas_trunk] eq "NULL"} {
        create_ndr -name palmas_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
    }
    set trunk [palmas_trunk_nets $port]
    foreach net $trunk {
        assign_ndr -ndr palmas_trunk -net [$net getName]
    }
    set_net_routing -layers M5-M7 [get_nets [lmap net $trunk {$net getName}]]
    return [llength $trunk]
}
