# ------------------------------------------------------------------
# eco_layout.tcl
# Functional ECO on the routed release 1.0 layout
# ------------------------------------------------------------------

# The flow runs this script with the settings of its detailed-route
# step, on a copy of the release 1.0 final database. The edit list
# from cone_copy.py names the cones to copy by register, port and
# macro pin. Every unchanged cell stays where it is; only the new
# cells are placed, and only the nets whose pins changed are routed
# again.

source $::env(PALMAS_ROOT)/flow/clock_tree.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(PALMAS_ECO_EDITS)

set db     [ord::get_db]
set block  [ord::get_db_block]
set prefix eco1
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]

proc eco_note {text} {
    puts $::report $text
    utl::report "ECO: $text"
}

# ------------------------------------------------------------------
# Start of the change
# ------------------------------------------------------------------

remove_fillers
set before [dict create]
set by_register [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        dict set by_register [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
    }
}

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
set trunk {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "palmas_trunk"} {
        lappend trunk [$net getName]
    }
}
palmas_hold_trunk_layers $trunk
global_route -start_incremental

# ------------------------------------------------------------------
# Nets of the edit list
# ------------------------------------------------------------------

# The database keeps the netlist's escaped brackets in cell names.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [odb_name $name]]
        $iterm connect $net
    }
    return $net
}

proc register_inst {name} {
    if {![dict exists $::by_register $name]} {
        utl::error FLW 980 "ECO: no register $name in the layout"
    }
    return [dict get $::by_register $name]
}

# A key is "new NET", "register NAME PIN", "added NAME PIN",
# "port NAME" or "cell NAME PIN".
set new_nets [dict create]
proc resolve {key} {
    set kind [lindex $key 0]
    switch $kind {
        new {
            set name [odb_name "$::prefix.[lindex $key 1]"]
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::new_nets $name]
        }
        register - added {
            set inst [register_inst [lindex $key 1]]
            return [output_net [$inst findITerm [lindex $key 2]] "$::prefix.[lindex $key 1].[lindex $key 2]"]
        }
        port {
            set bterm [$::block findBTerm [lindex $key 1]]
            if {$bterm eq "NULL"} {
                utl::error FLW 981 "ECO: no port [lindex $key 1]"
            }
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [lindex $key 1]]
                $bterm connect $net
            }

            # A port that has its own buffer, the flow's input buffer
            # (BUF or HB cells) or one the ECO added, is read behind it,
            # so that no new cell meets the port unbuffered.
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set load [lindex $loads 0]
                set buffer [$load getInst]
                set master [[$buffer getMaster] getName]
                if {([string match BUF* $master] || [string match HB* $master]) && [[$load getMTerm] getName] eq "A"} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        cell {
            set inst [$::block findInst [odb_name [lindex $key 1]]]
            if {$inst eq "NULL"} {
                utl::error FLW 982 "ECO: no cell [lindex $key 1]"
            }
            return [output_net [$inst findITerm [lindex $key 2]] "$::prefix.[lindex $key 1].[lindex $key 2]"]
        }
    }
    utl::error FLW 983 "ECO: unknown net key $key"
}

# ------------------------------------------------------------------
# Added registers
# ------------------------------------------------------------------

# Each added flop is the scan flop of its netlist flop, under the
# netlist's name. Its clock and scan enable come from the register
# named as its neighbour: the same name with another index, else the
# one the settings give.
set added_insts {}
foreach entry $eco_added {
    lassign $entry name master_name full_name
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
        utl::error FLW 984 "ECO: no scan flop for $master_name ($name)"
    }
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set inst [odb::dbInst_create $block $master [odb_name $full_name]]
    dict set by_register $name $inst
    lappend added_insts $inst
}

proc neighbour_of {name} {
    if {[dict exists $::env_neighbours $name]} {
        return [register_inst [dict get $::env_neighbours $name]]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> stem index]} {
        set best ""
        dict for {other inst} $::by_register {
            if {[regexp {^(.*)\[(\d+)\]$} $other -> other_stem other_index] && $other_stem eq $stem
                && [lsearch -exact $::added_names $other] < 0} {
                if {$best eq "" || abs($other_index - $index) < abs($best_index - $index)} {
                    set best $inst
                    set best_index $other_index
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    utl::error FLW 985 "ECO: no neighbour register for $name"
}

set env_neighbours [dict create]
foreach pair $::env(PALMAS_ECO_NEIGHBOURS) {
    lassign [split $pair =] name other
    dict set env_neighbours $name $other
}
set added_names [lmap entry $eco_added {lindex $entry 0}]
foreach entry $eco_added inst $added_insts {
    set neighbour [neighbour_of [lindex $entry 0]]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    dict set clock_neighbour [$inst getName] $neighbour
}

# ------------------------------------------------------------------
# Cone cells
# ------------------------------------------------------------------

set cone_insts {}
foreach entry $eco_cells {
    lassign $entry name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 986 "ECO: no cell master $master_name"
    }
    set inst [odb::dbInst_create $block $master [odb_name "$prefix.$name"]]
    foreach connection $connections {
        lassign $connection pin key
        set net [resolve $key]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend cone_insts $inst
}

# The D pin of every changed or added register moves to its new cone.
set old_d_nets {}
foreach entry $eco_d_pins {
    lassign $entry name key
    set inst [register_inst $name]
    set d [$inst findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        lappend old_d_nets $old
        touch $old
        $d disconnect
    }
    set net [resolve $key]
    $d connect $net
    touch $net
}
eco_note "[llength $eco_changed] registers changed, [llength $eco_added] added, [llength $cone_insts] cone cells copied"

# ------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------

# Gates whose outputs no longer reach a pin are removed, working back
# from the old D nets. Registers, clock gates, macros and tie cells of
# live logic stay.
proc is_dead {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fake|TAP|FILL|DECAP)} $master] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                return 0
            }
        }
    }
    return 1
}

set removed {}
set work {}
foreach net $old_d_nets {
    set driver [palmas_net_driver $net]
    if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
        lappend work [$driver getInst]
    }
}
while {[llength $work]} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    if {[catch {$inst getName} name] || [lsearch -exact $removed $name] >= 0 || ![is_dead $inst]} {
        continue
    }
    if {![dict exists $before $name]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
            if {[$iterm isInputSignal]} {
                lappend inputs $net
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                dict unset ::touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [palmas_net_driver $net]
        if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
            lappend work [$driver getInst]
        }
    }
}
eco_note "[llength $removed] dead gates removed"
foreach name [lsort $removed] {
    puts $report "removed $name [lindex [dict get $before $name] 0]"
}

# ------------------------------------------------------------------
# A buffer at every port
# ------------------------------------------------------------------

# Inputs that 1.0 left unread and that the cones now read get the
# port buffer that every other read input has. Ports that 1.0 cells
# read keep their nets as they are.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || ![dict exists $touched [$net getName]]} {
        continue
    }
    set loads [$net getITerms]
    set old_loads 0
    foreach iterm $loads {
        if {[dict exists $before [[$iterm getInst] getName]]} {
            incr old_loads
        }
    }
    if {$old_loads} {
        continue
    }
    puts $report "port buffer at [$bterm getName]"
    set buffer [odb::dbInst_create $block $buffer_master "$prefix.port_buffer_[incr port_buffers]"]
    set inner [odb::dbNet_create $block "$prefix.port_net_$port_buffers"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [expr {min(max([$box xMin], 2000), [[$block getDieArea] xMax] - 4000)}] \
                        [expr {min(max([$box yMin], 2000), [[$block getDieArea] yMax] - 4000)}]
    $buffer setPlacementStatus PLACED
    touch $inner
    set_dont_touch [get_cells [$buffer getName]]
}
eco_note "$port_buffers port buffers added"

# ------------------------------------------------------------------
# First places of the new cells
# ------------------------------------------------------------------

# A new cell starts at the mean of the pins it connects to; cells
# that meet only new cells take their neighbours' places, in rounds.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::estimate [$inst getName]]} {
        return [dict get $::estimate [$inst getName]]
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return ""
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend new_insts $inst
    }
}
set estimate [dict create]
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE}} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > 40} {
                continue
            }
            foreach other $pins {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set point [pin_point $other]
                if {$point ne ""} {
                    set x [expr {$x + [lindex $point 0]}]
                    set y [expr {$y + [lindex $point 1]}]
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set x [expr {$x + [$box xMin]}]
                set y [expr {$y + [$box yMin]}]
                incr count
            }
        }
        if {$count} {
            dict set next [$inst getName] [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
        }
    }
    set estimate $next
}
foreach inst $new_insts {
    if {![dict exists $estimate [$inst getName]]} {
        utl::error FLW 987 "ECO: no place for [$inst getName], it meets no placed pin"
    }
    lassign [dict get $estimate [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Added flops join the chain of the nearest register of their clock
# domain, ahead of it, in order of distance.
proc distance {a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    return [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
}

# Flops behind the core's clock gates are on the core chains too.
set groups [dict create]
foreach inst $added_insts {
    set neighbour [dict get $clock_neighbour [$inst getName]]
    set clock [palmas_clock_port [[$neighbour findITerm CLK] getNet]]
    if {$clock eq ""} {
        set clock clk
    }
    dict lappend groups $clock $inst
}
dict for {clock members} $groups {
    set anchor [dict get $clock_neighbour [[lindex $members 0] getName]]
    set order {}
    set left $members
    set here $anchor
    while {[llength $left]} {
        set best [lindex $left 0]
        foreach inst $left {
            if {[distance $inst $here] < [distance $best $here]} {
                set best $inst
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set here $best
    }
    set order [lreverse $order]
    set si [$anchor findITerm SI]
    set net [$si getNet]
    touch $net
    $si disconnect
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN] "$prefix.scan.[$inst getName]"]
    }
    $si connect $net
    touch $net
    eco_note "[llength $order] flops on $clock join the chain ahead of [$anchor getName]"
}

# ------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------

# Every unchanged cell is locked, so that placement moves new cells
# only. The first round spreads them by the global placer, among the
# locked cells, from their first places.
# Repair legalizes its buffers by shifting neighbours a site or two,
# so every unchanged cell is first put back where it was.
proc place_new_cells {spread} {
    set locked {}
    set restored 0
    foreach inst [$::block getInsts] {
        if {![dict exists $::before [$inst getName]]} {
            continue
        }
        set location [lindex [dict get $::before [$inst getName]] 1]
        if {$location ne [$inst getLocation]} {
            $inst setLocation {*}$location
            incr restored
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    utl::report "ECO: $restored unchanged cells put back in place"
    if {$spread} {
        global_placement -skip_initial_place -density $::env(PALMAS_ECO_DENSITY)
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells 1
global_connect

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Nets the edit left unchanged keep sign-off's extraction of the 1.0
# layout; the others are estimated from placement.
estimate_parasitics -placement
set touched_file $::env(RESULTS_DIR)/eco_touched_nets.txt
set file [open $touched_file w]
puts $file [join [dict keys $touched] \n]
close $file
foreach {corner spef} [list slow $::env(PALMAS_ECO_SPEF_SLOW) fast $::env(PALMAS_ECO_SPEF_FAST)] {
    set kept $::env(RESULTS_DIR)/eco_start_$corner.spef
    exec python3 $::env(PALMAS_ROOT)/eco/spef_without.py $spef $touched_file $kept
    read_spef -corner $corner $kept
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
proc eco_report_path {} {
    set path [lindex [find_timing_paths -path_delay max -corner slow] 0]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set iterm [$::block findITerm $name]
        set where ""
        if {$iterm ne "NULL"} {
            set where [[$iterm getInst] getLocation]
        }
        utl::report [format "ECO path: %-60s %8.1f %s" $name [get_property $point arrival] $where]
    }
}

# ------------------------------------------------------------------
# Repair of the touched paths
# ------------------------------------------------------------------

# Unchanged cells keep their size: repair may only size new cells and
# insert buffers.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design -verbose

# The copied cones come as synthesis shaped them for estimated wires,
# and the counts' subtract and increment miss the clock on placed
# wires, so the router's hook may let repair write their logic anew.
if {[info exists ::env(PALMAS_ECO_HOOK)] && $::env(PALMAS_ECO_HOOK) ne ""} {
    source $::env(PALMAS_ECO_HOOK)
    palmas_eco_repair_settings
}
repair_timing -setup -setup_margin $::env(PALMAS_ECO_SETUP_MARGIN) -verbose
report_worst_slack -max -digits 1
eco_report_path
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Hold is repaired at the endpoints the change reaches, and nowhere
# else: a general repair would also pad the 1.0 endpoints that meet
# hold by less than the margin. Each short endpoint gets a buffer at
# its pin, a stronger one if the first leaves setup short.
proc eco_hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -corner fast]
    if {![llength $paths]} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

proc eco_setup_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -corner slow]
    if {![llength $paths]} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

set endpoints {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(SDF|fake|ICG)} [$master getName]]
            && [[$iterm getMTerm] getName] ni {CLK clk}} {
            lappend endpoints [$iterm getInst] [[$iterm getMTerm] getName]
        }
    }
}
set hold_margin  $::env(PALMAS_ECO1_HOLD_MARGIN)
set setup_margin $::env(PALMAS_ECO_SETUP_MARGIN)
set hold_cells   {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set hold_count   0
for {set round 1} {$round <= 4} {incr round} {
    set short 0
    foreach {inst pin_name} $endpoints {
        set pin [get_pins [odb_name "[$inst getName]/$pin_name"]]
        set before_hold [eco_hold_slack $pin]
        if {$before_hold >= $hold_margin} {
            continue
        }
        incr short
        foreach cell $hold_cells {
            incr hold_count
            insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name "$prefix.hold_$hold_count" \
                -net_name "$prefix.hold_net_$hold_count"
            set driver [palmas_net_driver [[$inst findITerm $pin_name] getNet]]
            if {$driver eq "NULL" || [catch {$driver getInst} buffer] || [[$buffer getMaster] getName] ne $cell} {
                utl::error FLW 990 "ECO: no $cell drives [$inst getName]/$pin_name after insertion"
            }
            set input_net [[lindex [palmas_inputs $buffer] 0] getNet]
            touch $input_net
            touch [$driver getNet]
            if {[eco_setup_slack $pin] >= $setup_margin} {
                break
            }

            # Too slow: the buffer is taken out again.
            set output_net [$driver getNet]
            foreach iterm [$output_net getITerms] {
                if {$iterm ne $driver} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $buffer
            dict unset touched [$output_net getName]
            odb::dbNet_destroy $output_net
        }
    }
    utl::report "ECO: hold round $round, $short endpoints short"
    if {!$short} {
        break
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# New cells placed, changed nets routed again
# ------------------------------------------------------------------

place_new_cells 0
set added_count 0
set changed_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added_count
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    } else {
        lassign [dict get $before [$inst getName]] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            lappend changed_cells "[$inst getName] $master $location to [[$inst getMaster] getName] [$inst getLocation]"
        }
    }
}
if {[llength $changed_cells]} {
    foreach line [lrange $changed_cells 0 19] {
        utl::report "ECO: changed $line"
    }
    utl::error FLW 988 "ECO: [llength $changed_cells] unchanged cells were resized or moved"
}
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr rerouted
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
eco_note "$added_count cells added, [llength $removed] removed, $rerouted nets routed again"
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $report "added [$inst getName] [[$inst getMaster] getName]"
    }
}
close $report

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 989 "ECO: unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
