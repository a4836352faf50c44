# ------------------------------------------------------------------
# eco2_layout.tcl
# Hold margin and spare islands on the release 1.1 layout
# ------------------------------------------------------------------

# The flow runs this script with the settings of its detailed-route
# step, on a copy of the release 1.1 final database. It makes the
# changes and saves them with the changed nets unrouted and their
# global routes made; eco2_route.tcl then routes those nets.

source $::env(PALMAS_ROOT)/flow/clock_tree.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set db     [ord::get_db]
set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]

proc eco_note {text} {
    utl::report "ECO: $text"
}

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ------------------------------------------------------------------
# Start of the change
# ------------------------------------------------------------------

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

# ------------------------------------------------------------------
# Timing on sign-off's extraction
# ------------------------------------------------------------------

# Port budgets count from the registers' arrivals on these wires, as
# at sign-off. Nets that the change makes get estimated wires.
set ::clock_tree_built 1
read_sdc $::env(PALMAS_SDC)
set_propagated_clock [all_clocks]
set start_spef $::env(PALMAS_ECO2_START)/parasitics/SS.spef
estimate_parasitics -placement
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc pin_of {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -corner fast]
    if {![llength $paths]} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

proc setup_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -corner slow]
    if {![llength $paths]} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

# ------------------------------------------------------------------
# Slack as sign-off will read it
# ------------------------------------------------------------------

# This session's timing differs from sign-off's by up to 2 ps a pin
# (two corners at once, another reference register for the port
# budgets), more than the margin being bought. Each watched pin
# therefore starts from sign-off's own slack of release 1.1, and only
# the change of this session's slack is added to it.
proc signoff_slacks {check files} {
    set found [dict create]
    foreach path $files {
        set file [open $path]
        foreach line [split [read $file] \n] {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $check} {
                continue
            }
            set name [lindex $fields 5]
            set slack [expr {[lindex $fields 4] * 1000.0}]
            if {![dict exists $found $name] || $slack < [dict get $found $name]} {
                dict set found $name $slack
            }
        }
        close $file
    }
    if {![dict size $found]} {
        utl::error FLW 996 "ECO: no $check slacks in $files"
    }
    return $found
}

set timing $::env(PALMAS_ECO2_START)/timing
set signoff_hold  [signoff_slacks min [list $timing/func/FF/sta.tsv $timing/shift/FF/sta.tsv]]
set signoff_setup [signoff_slacks max [list $timing/func/SS/sta.tsv $timing/shift/SS/sta.tsv]]

set hold_target  $::env(PALMAS_ECO2_HOLD_TARGET)
set setup_margin $::env(PALMAS_ECO2_SETUP_MARGIN)

set hold_base  [dict create]
set setup_base [dict create]
set hold_pins  [dict create]
set setup_pins [dict create]
dict for {name slack} $signoff_hold {
    if {$slack < $::env(PALMAS_ECO2_HOLD_WATCH) && [llength [set pin [pin_of $name]]] == 1} {
        dict set hold_pins $name $pin
        dict set hold_base $name [expr {$slack - [hold_slack $pin]}]
    }
}
# A pin that may get a buffer is watched for setup too, since the
# buffer costs it 25 ps or more at SS.
dict for {name slack} $signoff_setup {
    if {($slack < $::env(PALMAS_ECO2_SETUP_WATCH) || [dict exists $hold_pins $name])
        && [llength [set pin [pin_of $name]]] == 1} {
        dict set setup_pins $name $pin
        dict set setup_base $name [expr {$slack - [setup_slack $pin]}]
    }
}
eco_note "[dict size $hold_pins] hold and [dict size $setup_pins] setup endpoints watched"

proc predicted_hold {name} {
    return [expr {[dict get $::hold_base $name] + [hold_slack [dict get $::hold_pins $name]]}]
}

proc predicted_setup {name} {
    return [expr {[dict get $::setup_base $name] + [setup_slack [dict get $::setup_pins $name]]}]
}

proc watched {} {
    set slacks [dict create]
    foreach name [dict keys $::hold_pins] {
        dict set slacks hold,$name [predicted_hold $name]
    }
    foreach name [dict keys $::setup_pins] {
        dict set slacks setup,$name [predicted_setup $name]
    }
    return $slacks
}

# A change is kept only if no watched pin falls below its target, or
# further below it where it already was.
proc clean_change {before after {hold_allowance 0} {skip ""}} {
    dict for {key slack} $after {
        if {$key eq $skip} {
            continue
        }
        lassign [split $key ,] check name
        set old [dict get $before $key]
        if {$check eq "hold"} {
            set floor [expr {min($::hold_target, $old) - 0.05 - $hold_allowance}]
        } else {
            set floor [expr {min($::setup_margin, $old) - 0.05}]
        }
        if {$slack < $floor} {
            set ::refusal [format "%s %s %.1f ps, was %.1f" $check $name $slack $old]
            return 0
        }
    }
    return 1
}

# After the wires of some nets change from extracted to estimated, the
# predictions are carried over unchanged.
proc rebase {slacks} {
    dict for {key slack} $slacks {
        lassign [split $key ,] check name
        if {$check eq "hold"} {
            dict set ::hold_base $name [expr {$slack - [hold_slack [dict get $::hold_pins $name]]}]
        } else {
            dict set ::setup_base $name [expr {$slack - [setup_slack [dict get $::setup_pins $name]]}]
        }
    }
}

set start_slacks [watched]
set slacks $start_slacks

proc short_pins {} {
    set short {}
    foreach name [dict keys $::hold_pins] {
        if {[dict get $::slacks hold,$name] < $::hold_target} {
            lappend short [list $name [dict get $::slacks hold,$name]]
        }
    }
    return [lmap entry [lsort -real -index 1 $short] {lindex $entry 0}]
}
eco_note "[llength [short_pins]] endpoints below $hold_target ps of hold at FF"

# Wires of the nets that a buffer splits, and of new nets, are
# estimated from placement; every other net keeps sign-off's
# extraction.
set kept_spef $start_spef
proc update_parasitics {} {
    estimate_parasitics -placement
    read_spef -corner slow $::kept_spef
    read_spef -corner fast $::kept_spef
}

# ------------------------------------------------------------------
# Vt steps on the short paths
# ------------------------------------------------------------------

# A slower Vt of the same footprint adds a few ps and moves nothing,
# where a new buffer adds 15 ps or more at FF. Cells of the short path
# are stepped from the pin back to the start, one step at a time. A
# slower cell also loads its driver less, which speeds the paths of
# its siblings, so every watched pin is timed again after each step.
proc slower_vt {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> stem]} {
        return ${stem}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> stem]} {
        return ${stem}_ASAP7_75t_R
    }
    return ""
}

proc odb_iterm {name} {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    return [$inst findITerm $pin_name]
}

# Cells of the short path that may take a slower Vt, nearest the pin
# first
proc path_cells {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    set cells {}
    foreach point [lreverse [get_property $path points]] {
        set pin_name [get_full_name [get_property $point pin]]
        if {![regexp {^(.*)/[^/]+$} $pin_name -> inst_name]} {
            continue
        }
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL" || $inst in $cells} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|fake)} $master] || [$inst isDoNotTouch] || [slower_vt $master] eq ""} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# A swap drops the extraction of the cell's nets, so it is read again.
proc swap_cell {inst master_name} {
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$master_name]
    update_parasitics
}

proc swap_pass {} {
    foreach name [short_pins] {
        while {[dict get $::slacks hold,$name] < $::hold_target} {
            set stepped 0
            foreach inst [path_cells [dict get $::hold_pins $name]] {
                set old [[$inst getMaster] getName]
                swap_cell $inst [slower_vt $old]
                set after [watched]
                if {[dict get $after hold,$name] > [dict get $::slacks hold,$name] && [clean_change $::slacks $after]} {
                    if {![dict exists $::swapped [$inst getName]]} {
                        dict set ::swapped [$inst getName] $old
                    }
                    set ::slacks $after
                    set stepped 1
                    break
                }
                swap_cell $inst $old
            }
            if {!$stepped} {
                break
            }
        }
    }
}

# ------------------------------------------------------------------
# Buffer at the pin where the Vt steps fall short
# ------------------------------------------------------------------

# New cells are legalized among locked ones, so that no cell of
# release 1.1 moves.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc remove_hold_buffer {buffer} {
    set output_net [[palmas_output $buffer] getNet]
    set input_net [[lindex [palmas_inputs $buffer] 0] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

# The buffer stands at the pin, and the smallest delay that reaches the
# target is taken. Moving the pin's load behind the buffer speeds the
# driver, and with it the siblings: behind one BUFx12f of port 0 the
# sibling enables lost 5 ps of hold. They may lose that much here, and
# the next pass of Vt steps on the shared path, whose setup the lighter
# load has raised, wins it back.
set hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set buffer_setup_margin  $::env(PALMAS_ECO2_BUFFER_SETUP_MARGIN)
set buffer_hold_allowance $::env(PALMAS_ECO2_BUFFER_HOLD_ALLOWANCE)
set hold_count 0
set buffered {}
set buffer_nets {}
proc buffer_pass {} {
    set open_pins [short_pins]
    if {![llength $open_pins]} {
        return
    }

    # The nets that a buffer may split are estimated from here on, and
    # the predictions carried over.
    foreach name $open_pins {
        set net [[odb_iterm $name] getNet]
        lappend ::buffer_nets [$net getName]
        touch $net
    }
    set file [open $::env(RESULTS_DIR)/eco_buffer_nets.txt w]
    puts $file [join $::buffer_nets \n]
    close $file
    set ::kept_spef $::env(RESULTS_DIR)/eco_start_kept.spef
    exec python3 $::env(PALMAS_ROOT)/eco/spef_without.py $::start_spef \
        $::env(RESULTS_DIR)/eco_buffer_nets.txt $::kept_spef
    update_parasitics
    rebase $::slacks

    foreach name $open_pins {
        set pin [dict get $::hold_pins $name]
        set box [[odb_iterm $name] getBBox]
        set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set kept ""
        foreach cell $::hold_cells {
            incr ::hold_count
            set buffer [insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
                            -buffer_name eco2_hold_$::hold_count -net_name eco2_hold_net_$::hold_count]
            set buffer [$::block findInst [get_full_name $buffer]]
            legalize
            update_parasitics
            set after [watched]
            set own_setup 1e30
            if {[dict exists $after setup,$name]} {
                set own_setup [dict get $after setup,$name]
            }
            utl::report [format "ECO: %s %s hold %.1f setup %.1f" $name $cell [dict get $after hold,$name] $own_setup]
            set ::refusal ""
            if {![clean_change $::slacks $after $::buffer_hold_allowance setup,$name] || $own_setup < $::buffer_setup_margin} {
                utl::report "ECO: $cell at $name taken out again: $::refusal"
                remove_hold_buffer $buffer
                update_parasitics
                break
            }
            if {$kept ne ""} {
                remove_hold_buffer $kept
                update_parasitics
                set after [watched]
            }
            set kept $buffer
            set ::slacks $after
            if {[dict get $after hold,$name] >= $::hold_target} {
                break
            }
        }
        if {$kept ne ""} {
            lappend ::buffered $kept
        }
    }
}

# ------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------

# Incremental global routing starts only with the first buffer: a Vt
# swap changes no pin or wire, but under it the router would take the
# swapped cells' nets as changed and route them anew.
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

set swapped [dict create]
set routing 0
for {set pass 1} {$pass <= 3} {incr pass} {
    swap_pass
    if {![llength [short_pins]]} {
        break
    }
    if {!$routing} {
        global_route -start_incremental
        set routing 1
    }
    buffer_pass
}
if {!$routing} {
    global_route -start_incremental
}
eco_note "[dict size $swapped] cells on a slower Vt, [llength $buffered] hold buffers added, [llength [short_pins]] endpoints left below the target"

# ------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------

# Every input of an island, the flops' clock, data, scan input and
# scan enable included, is tied low by the island's own tie cell, and
# every output is left open, so a spare drives nothing and no flop of
# an island joins a scan chain or the clock tree.
set island_cells {
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    buf0  BUFx2_ASAP7_75t_R
    buf1  BUFx2_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nand1 NAND2x1_ASAP7_75t_R
    nor0  NOR2x1_ASAP7_75t_R
    nor1  NOR2x1_ASAP7_75t_R
    aoi   AOI21x1_ASAP7_75t_R
    oai   OAI21x1_ASAP7_75t_R
    xor   XOR2x1_ASAP7_75t_R
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
}

proc new_inst {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 991 "ECO: no cell master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set islands 0
set file [open $::env(PALMAS_ECO2_ISLANDS)]
foreach line [split [read $file] \n] {
    if {![regexp {^island (\d+) (\S+) (\S+) (\S+)$} $line -> index region x_um y_um]} {
        continue
    }
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set tie [new_inst TIELOx1_ASAP7_75t_R spare_${index}_tie $x $y]
    set low [odb::dbNet_create $block spare_${index}_lo]
    [$tie findITerm L] connect $low
    touch $low
    foreach {role master_name} $island_cells {
        set inst [new_inst $master_name spare_${index}_$role $x $y]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }
    incr islands
}
close $file
if {!$islands} {
    utl::error FLW 992 "ECO: no islands in $::env(PALMAS_ECO2_ISLANDS)"
}
eco_note "$islands spare islands"

# ------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------

# The islands go into the sites left free by the fill, and every
# other cell, hold buffers included, stays where it is.
foreach inst $buffered {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
legalize
foreach inst $buffered {
    dict unset before [$inst getName]
}
global_connect

set changed_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        continue
    }
    lassign [dict get $before [$inst getName]] master location
    if {$location ne [$inst getLocation]} {
        lappend changed_cells "[$inst getName] moved from $location to [$inst getLocation]"
    }
}
if {[llength $changed_cells]} {
    foreach line [lrange $changed_cells 0 19] {
        utl::report "ECO: $line"
    }
    utl::error FLW 993 "ECO: [llength $changed_cells] cells of release 1.1 moved"
}

# ------------------------------------------------------------------
# Slack the script chose
# ------------------------------------------------------------------

# New nets are estimated from placement; every other net keeps
# sign-off's extraction.
set touched_file $::env(RESULTS_DIR)/eco_touched_nets.txt
set file [open $touched_file w]
puts $file [join [dict keys $touched] \n]
close $file
set kept_spef $::env(RESULTS_DIR)/eco_start_kept.spef
exec python3 $::env(PALMAS_ROOT)/eco/spef_without.py $start_spef $touched_file $kept_spef
update_parasitics
rebase $slacks
set final [watched]

set file [open $::env(REPORTS_DIR)/eco_hold_slacks.txt w]
puts $file [format "%-56s %8s %8s %8s %8s" endpoint hold_1.1 hold_now setup_1.1 setup_now]
foreach name [lsort [dict keys $hold_pins]] {
    set setup_start ""
    set setup_now ""
    if {[dict exists $final setup,$name]} {
        set setup_start [format %.1f [dict get $start_slacks setup,$name]]
        set setup_now [format %.1f [dict get $final setup,$name]]
    }
    puts $file [format "%-56s %8.1f %8.1f %8s %8s" $name [dict get $start_slacks hold,$name] \
        [dict get $final hold,$name] $setup_start $setup_now]
}
close $file
set worst_hold 1e30
set worst_setup 1e30
dict for {key slack} $final {
    if {[string match hold,* $key]} {
        set worst_hold [expr {min($worst_hold, $slack)}]
    } else {
        set worst_setup [expr {min($worst_setup, $slack)}]
    }
}
eco_note [format "chosen: worst watched hold %.1f ps at FF, setup %.1f ps at SS" $worst_hold $worst_setup]

# ------------------------------------------------------------------
# Change report
# ------------------------------------------------------------------

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $report "added [$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
dict for {name old} $swapped {
    puts $report "swapped $name $old [[[$block findInst $name] getMaster] getName]"
}
close $report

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
eco_note "$added cells added, [dict size $swapped] swapped, $rerouted nets to route"

global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_2_eco_edits.odb
