# ------------------------------------------------------------------
# congestion_map.tcl
# Gcell usage and capacity of the first global route
# ------------------------------------------------------------------

# The flow runs this script with the settings of its global-route step,
# on a copy of the clock-tree database. It repeats that step's hook and
# first route, then writes the router's gcell map in place of repairing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
erase_non_stage_variables grt

source_step_tcl PRE GLOBAL_ROUTE

set res_aware ""
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_map.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware

# ------------------------------------------------------------------
# Gcell map
# ------------------------------------------------------------------

# The router keeps, for each routing layer and gcell, the tracks of the
# gcell and the tracks in use, which count those lost to blockages and
# to the layer adjustment. Values are written one layer row after
# another, from the south-west gcell.
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 970 "Congestion map: the global route left no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech   [ord::get_db_tech]
set lowest  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
        lappend layers $layer
    }
}

proc gcell_values {grid layer grid_x grid_y what} {
    set values {}
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
        for {set x 0} {$x < [llength $grid_x]} {incr x} {
            lappend values [format %g [$grid get$what $layer $x $y]]
        }
    }
    return $values
}

set routed [dict create]
foreach layer $layers {
    dict set routed [$layer getName] capacity [gcell_values $grid $layer $grid_x $grid_y Capacity]
    dict set routed [$layer getName] usage    [gcell_values $grid $layer $grid_x $grid_y Usage]
}

# A second route with every net left out gives the tracks that
# blockages and the adjustment take. Its own report goes to a file of
# its own, so that the first route's stays as the flow wrote it.
suppress_message GRT 280
global_route -skip_large_fanout_nets 0 -congestion_iterations 0 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_map_empty.rpt
set grid [$block getGCellGrid]

# ------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------

set die  [$block getDieArea]
set dump [open $::env(PALMAS_CONGESTION_DUMP) w]
puts $dump "design   $::env(DESIGN_NAME)"
puts $dump "database $::env(PALMAS_CONGESTION_SOURCE)"
puts $dump "dbu      [$block getDbUnitsPerMicron]"
puts $dump "die      [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $dump "grid_x   $grid_x"
puts $dump "grid_y   $grid_y"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $dump "macro    [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach layer $layers {
    set name [$layer getName]
    puts $dump "layer    $name [string tolower [$layer getDirection]]"
    puts $dump "capacity [dict get $routed $name capacity]"
    puts $dump "usage    [dict get $routed $name usage]"
    puts $dump "blocked  [gcell_values $grid $layer $grid_x $grid_y Usage]"
}
close $dump
utl::report "Congestion map: [llength $grid_x] x [llength $grid_y] gcells on [llength $layers] layers in $::env(PALMAS_CONGESTION_DUMP)"
