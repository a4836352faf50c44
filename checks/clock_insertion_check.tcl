# ------------------------------------------------------------------
# clock_insertion_check.tcl
# Core clock insertion delay and skew at one corner
# ------------------------------------------------------------------

# Insertion is the clk arrival, without derates, from the pin to every
# register clock pin and every SRAM clock pin, with the SDC's driver
# on the port. The limit binds at the slow corner; the typical and fast
# corners are reported.
set limit_ps 380.0

proc give_up {text} {
    puts "FAIL clock insertion: $text"
    exit 1
}

foreach name {PALMAS_DEF PALMAS_PLATFORM PALMAS_SDC PALMAS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set corner $::env(PALMAS_CORNER)
if {$corner ni {SS TT FF}} {
    give_up "corner $corner is none of SS, TT, FF"
}

# ------------------------------------------------------------------
# Design at the corner
# ------------------------------------------------------------------

set platform $::env(PALMAS_PLATFORM)
set lib_dir  $platform/lib/NLDM
if {[catch {
    foreach vt {R L SL} {
        # Where the kit ships two releases of a library, the later one
        # is the platform's.
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]] end]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] end]
        }
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_def $::env(PALMAS_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(PALMAS_SDC)
    set_propagated_clock [all_clocks]
} message]} {
    give_up "design could not be read: $message"
}

# Routed wires are extracted; a placed design gets estimates, with
# clock wires priced as M4 and M5.
source $platform/setRC.tcl
if {[info exists ::env(PALMAS_SPEF)] && $::env(PALMAS_SPEF) ne ""} {
    read_spef $::env(PALMAS_SPEF)
    set wires "extracted"
} elseif {[llength [get_nets -quiet clk]] && [[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
    # PALMAS_RULES names the rules that sign-off extracts with. This
    # extraction reads the clock about a third faster than sign-off's
    # own SPEF, so PALMAS_SPEF is the figure to judge by.
    set rules $platform/rcx_patterns.rules
    if {[info exists ::env(PALMAS_RULES)] && $::env(PALMAS_RULES) ne ""} {
        set rules $::env(PALMAS_RULES)
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set wires "extracted"
} else {
    set_wire_rc -clock -layers {M4 M5}
    estimate_parasitics -placement
    set wires "estimated"
}
unset_timing_derate

# ------------------------------------------------------------------
# Arrival at every clk sink
# ------------------------------------------------------------------

set arrivals {}
set port_arrivals {}
set macro_count 0

# Registers on a path from or to a port, traced through logic in the
# layout: forward from the inputs to data pins, backward from the
# outputs. Clock and scan ports have no functional budget.
set skipped_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped_ports [get_full_name $source]
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]}]
}

proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach direction {INPUT OUTPUT} {
        set pending {}
        array unset seen
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL"
                && $name ni $::skipped_ports && ![string match scan_* $name]} {
                lappend pending [$bterm getNet]
            }
        }
        while {[llength $pending]} {
            set next {}
            foreach net $pending {
                if {[info exists seen([$net getName])]} {
                    continue
                }
                set seen([$net getName]) 1
                foreach iterm [$net getITerms] {
                    set wanted [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                    if {!$wanted} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        set pin [[$iterm getMTerm] getName]
                        if {[[$inst getMaster] isBlock] || $pin in {D QN Q}} {
                            dict set found [$inst getName] 1
                        }
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$onward && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set pending $next
        }
    }
    return $found
}
if {[catch {set port_registers [port_registers]} message]} {
    give_up "port registers could not be traced: $message"
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set macro [[$inst getMaster] isBlock]
    set name [$inst getName]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            give_up "no arrival at [get_full_name $pin]"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
        if {[dict exists $port_registers $name]} {
            lappend port_arrivals $arrival
        }
        incr macro_count $macro
    }
}
if {$macro_count == 0 || [llength $arrivals] < 1000 || [llength $port_arrivals] == 0} {
    give_up "found [llength $arrivals] clk sinks, $macro_count macro clock pins, [llength $port_arrivals] port registers"
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set values [lmap entry $arrivals {lindex $entry 0}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set port_spread 0.0
foreach arrival $port_arrivals {
    set port_spread [expr {max($port_spread, abs($arrival - $mean))}]
}

puts [format "clk at %s (%s wires): %d sinks, %d of them SRAM clock pins, %d port registers" \
          $corner $wires [llength $arrivals] $macro_count [llength $port_arrivals]]
puts [format "  earliest %6.1f ps  %s" $earliest $earliest_pin]
puts [format "  latest   %6.1f ps  %s" $latest $latest_pin]
puts [format "  mean %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean" \
          $mean [expr {$latest - $earliest}] $port_spread]

set figures [format "insertion %.1f ps (limit %.0f at SS), skew %.1f ps, port registers within %.1f ps of the mean" \
                 $latest $limit_ps [expr {$latest - $earliest}] $port_spread]
if {$corner eq "SS" && $latest > $limit_ps} {
    puts "FAIL clock insertion $corner: $figures"
    exit 1
}
puts "PASS clock insertion $corner: $figures"
