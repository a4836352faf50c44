# ------------------------------------------------------------------
# route_eco.tcl
# Hold repair on extracted wires after detailed routing
# ------------------------------------------------------------------

# Repair before routing sees estimated wires. The grant paths into the
# SRAM read ports have a hold window of a few tens of ps, and routing
# moves it, so the last hold repair is made here on extracted wires at
# both corners, and only the new buffers are placed and routed.

source $::env(PALMAS_ROOT)/flow/clock_tree.tcl

# The routed database before the change, for a rerun of this stage alone
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------
# Violations left by detailed routing
# ------------------------------------------------------------------

# The router can end with a few violations at an SRAM pin beside the
# macro's supply shapes, which extraction refuses as shorts. The
# signal nets named in its report are routed again alone, with every
# other wire in place, here and after the ECO's own route. A last
# report with any violation stops the flow.
proc palmas_violation_nets {report} {
    if {![file exists $report]} {
        utl::error FLW 964 "Route ECO: no router report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count [regexp -all {violation type:} $text]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return [list $count $nets]
}

# The violations' boxes in a router report, in database units
proc palmas_violation_boxes {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
    return $boxes
}

# Signal nets, other than those given, with a wire shape within reach
# (um) of any of the boxes
proc palmas_nets_near {boxes reach skip} {
    set block [ord::get_db_block]
    set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set near {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL" || $name in $skip || [$net getWire] eq "NULL"} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set found 0
        while {!$found && [$iterator next $shape]} {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] >= $x0 - $margin && [$shape xMin] <= $x1 + $margin &&
                    [$shape yMax] >= $y0 - $margin && [$shape yMin] <= $y1 + $margin} {
                    set found 1
                    break
                }
            }
        }
        if {$found} {
            lappend near $name
        }
    }
    return $near
}

proc palmas_destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# A net routed again alone can take the same path into the same pin.
# When it does, the nets with wires within 1 um of its violations are
# routed again with it, so that the router can give it their tracks.
proc palmas_route_again {report again} {
    lassign [palmas_violation_nets $report] violations nets
    if {!$violations} {
        return
    }
    if {![llength $nets]} {
        utl::error FLW 965 "Route ECO: $violations router violations name no signal net"
    }
    palmas_destroy_wires $nets
    utl::report "Route ECO: $violations router violations, nets routed again: [join $nets]"
    detailed_route -output_drc $again -verbose 1
    lassign [palmas_violation_nets $again] violations nets
    if {!$violations} {
        return
    }
    set neighbours [palmas_nets_near [palmas_violation_boxes $again] 1.0 $nets]
    palmas_destroy_wires [concat $nets $neighbours]
    utl::report "Route ECO: $violations router violations remain, nets routed again with\
                 [llength $neighbours] neighbours: [join [concat $nets $neighbours]]"
    set wider [file rootname $again]_near.rpt
    detailed_route -output_drc $wider -verbose 1
    lassign [palmas_violation_nets $wider] violations nets
    if {$violations} {
        utl::error FLW 966 "Route ECO: $violations router violations remain after routing [join $nets] again with their neighbours"
    }
}

palmas_route_again $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_again_drc.rpt

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so they take the
# platform's values.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        set layer [$tech findLayer $cut]
        if {$layer ne "NULL"} {
            $layer setResistance [expr {$kohm * 1000.0}]
        }
    }
}
close $rc_file

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Port delays count from the registers' mean arrival on these wires.
set ::clock_tree_built 1
read_sdc $::env(PALMAS_SDC)
set_propagated_clock [all_clocks]
palmas_report_sram_clocks "Route ECO" [palmas_register_means]

# ------------------------------------------------------------------
# Start of the change
# ------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
report_worst_slack -min -digits 1
global_route -start_incremental

# ------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------

# A grant fans out to the read ports of four SRAMs, and the shortest
# and longest paths into a read address share their last gates. Hold
# repair buffers the shared net and spends the setup slack of all four
# SRAMs on the worst one. Each SRAM input that misses hold therefore
# gets a delay cell on its shortest path at the input pin with the most
# setup slack, usually where the short branch from one grant bit joins
# the others, one cell a round. A cell that leaves that pin or the SRAM
# input short of setup is taken out again, and a stronger one, with
# less delay, is tried. The cells are SLVT buffers: at these pins
# BUFx2 adds about 14 ps at the fast corner for 33 ps at the slow one,
# where the RVT delay cell adds 34 ps for 91.
proc palmas_pin_slack {pin corner delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    if {![llength $paths]} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

proc palmas_setup_slack {pin} {
    set paths [find_timing_paths -through $pin -path_delay max -corner slow]
    if {![llength $paths]} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

# the input pin on the shortest path into an SRAM pin with the most
# setup slack
proc palmas_pad_site {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    set site ""
    set site_slack -1e30
    foreach point [get_property $path points] {
        set candidate [get_property $point pin]
        if {[get_property $candidate is_port] || [get_property $candidate direction] ne "input"} {
            continue
        }
        set iterm [[ord::get_db_block] findITerm [get_full_name $candidate]]
        if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch]} {
            continue
        }
        set slack [palmas_setup_slack $candidate]
        if {$slack > $site_slack} {
            set site $candidate
            set site_slack $slack
        }
    }
    return [list $site $site_slack]
}

set sram_pins {}
foreach inst [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![string match *clk* [get_property $pin lib_pin_name]]} {
            lappend sram_pins $pin
        }
    }
}

set hold_margin  $::env(PALMAS_ECO_SRAM_HOLD_MARGIN)
set setup_margin $::env(PALMAS_ECO_SETUP_MARGIN)
set pad_cells    {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set pad_count    0
set given_up     {}
for {set round 1} {$round <= 8} {incr round} {
    set short {}
    foreach pin $sram_pins {
        if {[get_full_name $pin] ni $given_up && [palmas_pin_slack $pin fast min] < $hold_margin} {
            lappend short $pin
        }
    }
    if {![llength $short]} {
        break
    }
    set padded 0
    foreach pin $short {
        set name [get_full_name $pin]
        set hold_before [palmas_pin_slack $pin fast min]
        if {$hold_before >= $hold_margin} {
            continue
        }
        lassign [palmas_pad_site $pin] site site_slack
        if {$site eq "" || $site_slack < $setup_margin} {
            lappend given_up $name
            continue
        }
        set site_name [get_full_name $site]
        set iterm [$block findITerm $site_name]
        set kept 0
        foreach cell $pad_cells {
            incr pad_count
            insert_buffer -load_pins $site -buffer_cell $cell -buffer_name "sram_hold_$pad_count" \
                -net_name "sram_hold_net_$pad_count"
            set site_after [palmas_setup_slack [get_pins $site_name]]
            set setup_after [palmas_pin_slack $pin slow max]
            set hold_after [palmas_pin_slack $pin fast min]
            utl::report [format "Route ECO: %s at %s with %s, hold %.1f to %.1f, setup %.1f to %.1f" $name \
                             $site_name $cell $hold_before $hold_after $site_slack [expr {min($site_after, $setup_after)}]]
            if {$site_after >= $setup_margin && $setup_after >= $setup_margin} {
                set kept 1
                break
            }

            # The router names the new cell itself, so it is found as the
            # pin's driver. remove_buffers with a name it cannot find
            # takes out every buffer, so the driver is checked first.
            set driver [palmas_net_driver [$iterm getNet]]
            if {$driver eq "NULL" || [catch {$driver getInst} buffer]
                || [[$buffer getMaster] getName] ne $cell} {
                utl::error FLW 961 "Route ECO: no $cell drives $site_name after insertion"
            }
            remove_buffers [$buffer getName]
        }
        if {$kept} {
            incr padded
        } else {
            lappend given_up $name
        }
    }
    utl::report "Route ECO: round $round, [llength $short] SRAM inputs short of hold, $padded padded"
}
foreach name $given_up {
    utl::warn FLW 960 "Route ECO: $name keeps a hold miss, no pin on its shortest path has the setup slack"
}

# ------------------------------------------------------------------
# Hold repair elsewhere
# ------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(PALMAS_ECO_HOLD_MARGIN) \
    -setup_margin $::env(PALMAS_ECO_SETUP_MARGIN) -verbose

# ------------------------------------------------------------------
# New cells only
# ------------------------------------------------------------------

set added  {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::report "Route ECO: [llength $added] cells added"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new cell's pins lost or gained a load, so its wires
# are taken up and routed again.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "Route ECO: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
palmas_route_again $::env(REPORTS_DIR)/5_route_eco_drc.rpt $::env(REPORTS_DIR)/5_route_eco_again_drc.rpt
file delete $spef
