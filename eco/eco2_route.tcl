# ------------------------------------------------------------------
# eco2_route.tcl
# Detailed route of the changed nets
# ------------------------------------------------------------------

# The router loads the routed wires as they stand and routes only the
# nets without wires, but may move a wire that is in the way. Every
# net is compared before and after, so that the nets that moved are
# listed and the clock nets are seen to keep their wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_edits.odb 6_0_start.sdc

set block [ord::get_db_block]

proc wire_shapes {wire} {
    set shapes {}
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set item   [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                lappend shapes [list via {*}[$shape getViaXY] [$shape xMin] [$shape yMin]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Only the nets that the edits changed may lack wires here.
set changed [dict create]
set file [open $::env(RESULTS_DIR)/eco_touched_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $file

set before [dict create]
set unrouted {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial]} {
        continue
    }
    if {$wire ne "NULL"} {
        dict set before [$net getName] [wire_shapes $wire]
    } elseif {![dict exists $changed [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    utl::error FLW 997 "ECO route: [llength $unrouted] unchanged nets lost their wires, such as [lrange $unrouted 0 4]"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 995 "ECO route: unrouted nets"
}

# ------------------------------------------------------------------
# Nets that made way
# ------------------------------------------------------------------

set file [open $::env(REPORTS_DIR)/eco_moved_nets.txt w]
set moved 0
set clock_moved 0
dict for {name shapes} $before {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_shapes $wire] eq $shapes} {
        continue
    }
    incr moved
    set kind signal
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
            set kind clock
        }
    }
    if {$kind eq "clock"} {
        incr clock_moved
    }
    puts $file "$name $kind"
}
close $file
utl::report "ECO route: $moved of [dict size $before] routed nets moved to make way, $clock_moved of them clock nets"
write_db $::env(RESULTS_DIR)/5_2_route.odb
