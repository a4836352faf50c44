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
    palmas_hold_trunk_layers [lmap net $trunk {$net getName}]
    return [llength $trunk]
}

# OpenROAD sets layer ranges by net class only. Where the router takes
# a range per net, PALMAS_ROUTER_HOOK names a script with a proc that
# keeps the trunk on M5 to M7; without it the trunk takes the clock
# layers, M4 to M7.
proc palmas_hold_trunk_layers {names} {
    if {[info exists ::env(PALMAS_ROUTER_HOOK)] && $::env(PALMAS_ROUTER_HOOK) ne ""} {
        source $::env(PALMAS_ROUTER_HOOK)
        palmas_trunk_layers [get_nets $names]
        return 1
    }
    return 0
}

# ------------------------------------------------------------------
# Arrivals by corner
# ------------------------------------------------------------------

proc palmas_scenes {} {
    if {[info commands sta::scenes] ne ""} {
        return [lmap scene [sta::scenes] {$scene name}]
    }
    return [lmap corner [sta::corners] {$corner name}]
}

# Rising clk arrival at a pin in one corner, midway between early and
# late, as the port budgets count it
proc palmas_arrival {pin scene} {
    set option [expr {[info commands sta::scenes] ne "" ? "-scene" : "-corner"}]
    with_output_to_variable text {report_arrival $option $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 944 "No rising clk arrival at $pin in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean arrival of the rising-edge registers of clk in each corner, clock
# gates and macros aside
proc palmas_register_means {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"
            && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    set means {}
    foreach scene [palmas_scenes] {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [palmas_arrival $pin $scene]}]
        }
        dict set means $scene [expr {$sum / [llength $pins]}]
    }
    return $means
}

# Each SRAM clock pin against the register mean, in every corner
proc palmas_sram_clock_table {means} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
            set row [list [get_full_name $pin]]
            foreach scene [palmas_scenes] {
                lappend row [expr {[palmas_arrival $pin $scene] - [dict get $means $scene]}]
            }
            lappend rows $row
        }
    }
    return $rows
}

proc palmas_report_sram_clocks {title means} {
    set scenes [palmas_scenes]
    utl::report "$title: SRAM clock arrival minus the register mean, ps"
    utl::report [format "  %-44s %s" "register mean" [join [lmap scene $scenes {format "%8s %6.1f" $scene [dict get $means $scene]}]]]
    set worst 0.0
    foreach row [palmas_sram_clock_table $means] {
        utl::report [format "  %-44s %s" [lindex $row 0] [join [lmap scene $scenes value [lrange $row 1 end] {format "%8s %6.1f" $scene $value}]]]
        foreach value [lrange $row 1 end] {
            set worst [expr {max($worst, abs($value))}]
        }
    }
    utl::report [format "%s: worst SRAM clock offset %.1f ps" $title $worst]
}
