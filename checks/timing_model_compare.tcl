# ------------------------------------------------------------------
# timing_model_compare.tcl
# Hand-off timing models against the routed block
# ------------------------------------------------------------------

# The script runs twice for each mode and corner. The model side (sta)
# times the Liberty model in a one-instance top and writes its arcs to
# PALMAS_ARCS. The flat side (openroad) then times the routed layout
# with its SPEF, pairs the two sets of arcs and gives the verdict.

proc give_up {text} {
    puts "FAIL timing models: $text"
    exit 1
}

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            give_up "$name is not set"
        }
    }
}

require {PALMAS_SIDE PALMAS_PLATFORM PALMAS_CORNER PALMAS_MODE PALMAS_SDC PALMAS_ARCS}
set side   $::env(PALMAS_SIDE)
set corner $::env(PALMAS_CORNER)
set mode   $::env(PALMAS_MODE)
if {$side ni {flat model} || $corner ni {SS TT FF} || $mode ni {func shift}} {
    give_up "side $side, corner $corner, mode $mode not known"
}

# PALMAS_MODEL_MODE is the mode that the model was written in, func
# unless given. A shift-mode model is compared in shift only.
set model_mode func
if {[info exists ::env(PALMAS_MODEL_MODE)] && $::env(PALMAS_MODEL_MODE) ne ""} {
    set model_mode $::env(PALMAS_MODEL_MODE)
}
if {$model_mode ni [list func $mode]} {
    give_up "a $model_mode model is not compared in $mode"
}

# With ramp, the default, each input pin gets an ideal edge with the
# slew that the specification's driver gives it into the model's pin
# capacitance, as the model was written. With driver, both sides keep
# the constraints' driving cell. The timer then adds no wire delay
# between a driven port and its loads, so on long pin wires the flat
# side reads the data early by that wire's delay and the model's hold
# looks optimistic by as much.
set stimulus ramp
if {[info exists ::env(PALMAS_STIMULUS)] && $::env(PALMAS_STIMULUS) ne ""} {
    set stimulus $::env(PALMAS_STIMULUS)
}
if {$stimulus ni {ramp driver}} {
    give_up "stimulus $stimulus is neither ramp nor driver"
}

source [file join [file dirname [info script]] .. flow handoff kit.tcl]

# ------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------

# The mode's hand-off constraints less the commands named, which are
# dropped unread with their arguments. Port delays and uncertainty
# give way to the figures below, and no Liberty arc can carry a
# set_max_delay bound, so the top sets its own.
proc read_constraints {path commands} {
    if {![file readable $path]} {
        give_up "constraints $path cannot be read"
    }
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set dropped {}
    set command ""
    foreach line $lines {
        append command $line "\n"
        if {[string index $line end] eq "\\" || ![info complete $command]} {
            continue
        }
        set word [lindex [regexp -inline {^\s*([^\s#]\S*)} $command] 1]
        if {$word in $commands} {
            dict incr dropped $word
        } elseif {$word ne "" && [catch {uplevel #0 $command} message]} {
            give_up "constraints $path: $message"
        }
        set command ""
    }

    # The crossings between the clocks are bounded, and so left out.
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock [clock_names] {list -group $clock}]]
    return $dropped
}

proc clock_names {} {
    lsort [lmap clock [all_clocks] {get_full_name $clock}]
}

# {inputs outputs clock_ports}, the inputs without the clock ports
proc boundary_ports {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $sources} {
            lappend inputs $port
        }
    }
    return [list $inputs [all_outputs] [get_ports $sources]]
}

# Arcs of one clock as {clock port check rise fall}, in ps. An arc is
# what a top reads from the model: the setup or hold requirement of an
# input against the edge at the block's clock pin, or the late or early
# clock-to-output of an output, for data rising and falling. Both sides
# take it from port slacks with zero port delays and no uncertainty.
# The timer gives a port that is tied or reaches nothing a slack of
# exactly 0 on all four sides, so such a port is searched for a path.
proc clock_arcs {clock inputs outputs} {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set arcs {}
    foreach {ports late early} {inputs setup hold outputs late early} {
        foreach port [set $ports] {
            set slacks {}
            foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                lappend slacks [get_property $port $property]
            }
            if {$slacks eq {0.000000 0.000000 0.000000 0.000000}
                && ![llength [find_timing_paths -from $port -path_delay min_max]]
                && ![llength [find_timing_paths -to $port -path_delay min_max]]} {
                continue
            }
            lassign $slacks max_rise max_fall min_rise min_fall
            foreach {check rise fall} [list $late $max_rise $max_fall $early $min_rise $min_fall] {
                if {$rise eq "INF" && $fall eq "INF"} {
                    continue
                }
                set figures {}
                foreach slack [list $rise $fall] {
                    if {$slack eq "INF"} {
                        lappend figures -
                    } elseif {$check in {setup late}} {
                        lappend figures [format %.2f [expr {$period - $slack}]]
                    } elseif {$check eq "hold"} {
                        lappend figures [format %.2f [expr {-$slack}]]
                    } else {
                        lappend figures [format %.2f $slack]
                    }
                }
                lappend arcs [list $clock [get_full_name $port] $check {*}$figures]
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
    return $arcs
}

proc all_arcs {inputs outputs} {
    concat {*}[lmap clock [clock_names] {clock_arcs $clock $inputs $outputs}]
}

proc set_pin_slews {slews} {
    dict for {name figures} $slews {
        lassign $figures max_rise max_fall min_rise min_fall
        set port [get_ports $name]
        set_input_transition -max -rise $max_rise $port
        set_input_transition -max -fall $max_fall $port
        set_input_transition -min -rise $min_rise $port
        set_input_transition -min -fall $min_fall $port
    }
}

set left_out {current_design set_input_delay set_output_delay set_max_delay set_clock_uncertainty}
if {$stimulus eq "ramp"} {
    lappend left_out set_driving_cell
}

# ------------------------------------------------------------------
# Model side
# ------------------------------------------------------------------

if {$side eq "model"} {
    require {PALMAS_NETLIST PALMAS_LIBERTY PALMAS_WORK}

    # One-instance top with the routed netlist's ports
    if {![file readable $::env(PALMAS_NETLIST)]} {
        give_up "netlist $::env(PALMAS_NETLIST) cannot be read"
    }
    set channel [open $::env(PALMAS_NETLIST) r]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {[llength $ports] && ![regexp {^\s*(//.*)?$} $line]} {
            break
        }
    }
    close $channel
    if {![llength $ports]} {
        give_up "no port declarations in $::env(PALMAS_NETLIST)"
    }
    file mkdir $::env(PALMAS_WORK)
    set top [file join $::env(PALMAS_WORK) model_top.v]
    set channel [open $top w]
    puts $channel "module palmas_rtr_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        puts $channel "  [join $port { }];"
    }
    puts $channel "  $::handoff_top block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel

    set driver_library [lsearch -inline -glob [handoff_liberty_files $::env(PALMAS_PLATFORM) $corner] *INVBUF_RVT*]
    if {[catch {
        read_liberty $driver_library
        read_liberty $::env(PALMAS_LIBERTY)
        read_verilog $top
        link_design palmas_rtr_top
    } message]} {
        give_up "model $::env(PALMAS_LIBERTY) could not be read or linked: $message"
    }

    # Slews of the driver at the model's pins
    read_constraints $::env(PALMAS_SDC) [concat [lsearch -all -inline -not $left_out set_driving_cell] set_timing_derate]
    lassign [boundary_ports] inputs outputs clock_ports
    set slews {}
    foreach port [concat $clock_ports $inputs] {
        dict set slews [get_full_name $port] [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            get_property $port $property
        }]
    }

    # A new link drops every constraint, the driving cells with them.
    if {$stimulus eq "ramp"} {
        read_verilog $top
        link_design palmas_rtr_top
        read_constraints $::env(PALMAS_SDC) [concat $left_out set_timing_derate]
        lassign [boundary_ports] inputs outputs clock_ports
        set_pin_slews $slews
    }

    # As written, and with the 5% by which a top derates cell delays.
    # That reaches the model's clock-to-output, not its setup and hold.
    set model [all_arcs $inputs $outputs]
    set_timing_derate -early 0.95
    set_timing_derate -late  1.05
    set derated [all_arcs $inputs $outputs]

    set channel [open $::env(PALMAS_ARCS) w]
    puts $channel "# $mode $corner $stimulus [file normalize $::env(PALMAS_LIBERTY)]"
    dict for {name figures} $slews {
        puts $channel [join [list slew $name {*}$figures] \t]
    }
    foreach arc $model derated_arc $derated {
        if {[lrange $arc 0 2] ne [lrange $derated_arc 0 2]} {
            give_up "the derated model has other arcs ([lrange $arc 0 2], [lrange $derated_arc 0 2])"
        }
        puts $channel [join [list arc {*}$arc {*}[lrange $derated_arc 3 4]] \t]
    }
    close $channel
    puts "Model $mode $corner: [llength $model] arcs in [file normalize $::env(PALMAS_ARCS)]"
    exit 0
}

# ------------------------------------------------------------------
# Flat side
# ------------------------------------------------------------------

require {PALMAS_DEF PALMAS_SPEF PALMAS_FLAT}

# Model arcs as {clock port check} -> {rise fall derated_rise derated_fall}
if {![file readable $::env(PALMAS_ARCS)]} {
    give_up "model arcs $::env(PALMAS_ARCS) cannot be read"
}
set channel [open $::env(PALMAS_ARCS) r]
set slews {}
set model {}
foreach line [split [read $channel] "\n"] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        slew {
            dict set slews [lindex $fields 1] [lrange $fields 2 5]
        }
        arc {
            dict set model [lrange $fields 1 3] [lrange $fields 4 7]
        }
    }
}
close $channel
if {![dict size $slews] || ![dict size $model]} {
    give_up "$::env(PALMAS_ARCS) holds no slews or no arcs"
}

set platform $::env(PALMAS_PLATFORM)
if {[catch {
    foreach file [handoff_liberty_files $platform $corner] {
        read_liberty $file
    }
    handoff_read_layout $platform $::env(PALMAS_DEF)
} message]} {
    give_up "layout could not be read: $message"
}
if {![file readable $::env(PALMAS_SPEF)] || [catch {read_spef $::env(PALMAS_SPEF)} message]} {
    give_up "SPEF $::env(PALMAS_SPEF) could not be read"
}

set dropped [read_constraints $::env(PALMAS_SDC) $left_out]
lassign [boundary_ports] inputs outputs clock_ports
if {$stimulus eq "ramp"} {
    foreach port [concat $clock_ports $inputs] {
        if {![dict exists $slews [get_full_name $port]]} {
            give_up "input [get_full_name $port] has no pin slew from the model side"
        }
    }
    set_pin_slews $slews
}

# With the mode's derates, as sign-off times the block, and without,
# which shows how much of a difference is derate.
set flat [all_arcs $inputs $outputs]
unset_timing_derate
set plain [all_arcs $inputs $outputs]

set channel [open $::env(PALMAS_FLAT) w]
puts $channel "# $mode $corner $stimulus [file normalize $::env(PALMAS_DEF)] [file normalize $::env(PALMAS_SPEF)]"
foreach arc $flat plain_arc $plain {
    if {[lrange $arc 0 2] ne [lrange $plain_arc 0 2]} {
        give_up "the underated layout has other arcs ([lrange $arc 0 2], [lrange $plain_arc 0 2])"
    }
    puts $channel [join [list arc {*}$arc {*}[lrange $plain_arc 3 4]] \t]
}
close $channel

# ------------------------------------------------------------------
# Pairing
# ------------------------------------------------------------------

# A functional model has no arc for a port that the functional
# constraints hold constant. Shift times such ports (scan_en), and a top
# with only functional models must time them on the netlist. A shift
# model must have them.
set func_constants {}
if {$mode eq "shift" && $model_mode eq "func"} {
    require {PALMAS_FUNC_SDC}
    if {![file readable $::env(PALMAS_FUNC_SDC)]} {
        give_up "functional constraints $::env(PALMAS_FUNC_SDC) cannot be read"
    }
    set channel [open $::env(PALMAS_FUNC_SDC) r]
    foreach {-> name} [regexp -all -inline -line {^set_case_analysis\s+\S+\s+\[get_ports \{?([^\s\}\]]+)\}?\]} [read $channel]] {
        lappend func_constants $name
    }
    close $channel
}

set flat_arcs {}
foreach arc $flat plain_arc $plain {
    dict set flat_arcs [lrange $arc 0 2] [concat [lrange $arc 3 4] [lrange $plain_arc 3 4]]
}

# Interfaces as the integration notes group the ports
set interfaces {
    "link flits"       {^lnk\d_(valid|head|tail|vc|data|idle)}
    "link credits"     {^lnk\d_credit}
    "grants"           {^sa\d_gnt}
    "route requests"   {^sa\d_req}
    "crossbar flits"   {^xb\d_}
    "register port"    {^csr_}
    "scan chains 0-30" {^scan_(in|out)\[([0-9]|[12][0-9]|30)\]$}
    "scan chain 31"    {^scan_(in|out)\[31\]$}
    "scan control"     {^scan_(en|mode)$}
    "resets"           {^(reg_)?rst_n$}
}
proc interface {port} {
    foreach {name pattern} $::interfaces {
        if {[regexp $pattern $port]} {
            return $name
        }
    }
    return other
}

# Model minus flat as {clock port check edge as_written with_derate
# without_flat_derate}, optimistic for the top when setup, hold or late
# is negative, or early positive
set differences {}
set unpaired {}
set shift_only {}
foreach key [lsort -unique [concat [dict keys $flat_arcs] [dict keys $model]]] {
    lassign $key clock port check
    if {![dict exists $model $key]} {
        if {$mode eq "shift" && $port in $func_constants} {
            lappend shift_only $key
        } else {
            lappend unpaired "$port $check on $clock, not in the model"
        }
        continue
    }
    if {![dict exists $flat_arcs $key]} {
        lappend unpaired "$port $check on $clock, not in the layout"
        continue
    }
    lassign [dict get $flat_arcs $key] flat_rise flat_fall plain_rise plain_fall
    lassign [dict get $model $key] model_rise model_fall derated_rise derated_fall
    foreach edge {rise fall} {
        set figures [list [set flat_$edge] [set plain_$edge] [set model_$edge] [set derated_$edge]]
        if {[llength [lsearch -all $figures -]] == 4} {
            continue
        }
        if {"-" in $figures} {
            lappend unpaired "$port $check on $clock, data $edge on one side only"
            continue
        }
        lassign $figures flat_figure plain_figure model_figure derated_figure
        lappend differences [list $clock $port $check $edge \
                                 [expr {$model_figure - $flat_figure}] \
                                 [expr {$derated_figure - $flat_figure}] \
                                 [expr {$model_figure - $plain_figure}]]
    }
}

if {![llength $differences]} {
    give_up "no arc of the model pairs with one of the layout"
}

proc optimism {check difference} {
    expr {$check eq "early" ? $difference : -$difference}
}

# The entry most optimistic with the top's derate
proc worst {entries} {
    set worst [lindex $entries 0]
    foreach entry $entries {
        if {[optimism [lindex $entry 2] [lindex $entry 5]] > [optimism [lindex $worst 2] [lindex $worst 5]]} {
            set worst $entry
        }
    }
    return $worst
}

# ------------------------------------------------------------------
# Figures by interface
# ------------------------------------------------------------------

# The model carries no derate on its clock-to-output arcs and the
# block's own on its setup and hold arcs, so the figures that bind are
# those with the top's 5% on cell delays. Any error of the model comes
# out of the top's own margin, so the bound is a quarter of the
# smallest one, the 8 ps hold uncertainty on every clock. With equal
# edges at the pins, what is left is interpolation in the model's
# tables, whose slew samples lie up to 160 ps apart.
set bound_ps 2.0

set rows {}
foreach difference $differences {
    lassign $difference clock port check
    dict lappend rows [list [interface $port] $clock $check] $difference
}

set model_words ""
if {$model_mode ne "func"} {
    set model_words ", $model_mode model"
}
puts ""
puts "Timing models against the routed block, $mode at $corner, $stimulus stimulus$model_words"
puts "Model minus flat in ps. Setup, hold and late below 0, and early above 0, are optimistic for the top."
puts [format "%-17s %-8s %-6s %6s %17s %17s  %s" Interface Clock Arc Count "As written" "With derate" \
          "Worst with derate"]
puts [format "%-17s %-8s %-6s %6s %8s %8s %8s %8s" "" "" "" "" min max min max]
foreach name [concat [dict keys $interfaces] other] {
    foreach clock [clock_names] {
        foreach check {setup hold late early} {
            if {![dict exists $rows [list $name $clock $check]]} {
                continue
            }
            set entries [dict get $rows [list $name $clock $check]]
            set written [lmap entry $entries {lindex $entry 4}]
            set derated [lmap entry $entries {lindex $entry 5}]
            lassign [worst $entries] worst_clock worst_port worst_check worst_edge worst_written worst_derated
            puts [format "%-17s %-8s %-6s %6d %8.2f %8.2f %8.2f %8.2f  %+.2f %s %s" \
                      $name $clock $check [llength $entries] \
                      [tcl::mathfunc::min {*}$written] [tcl::mathfunc::max {*}$written] \
                      [tcl::mathfunc::min {*}$derated] [tcl::mathfunc::max {*}$derated] \
                      $worst_derated $worst_port $worst_edge]
        }
    }
}
puts ""
if {[dict exists $dropped set_max_delay]} {
    puts "Left out on both sides: [dict get $dropped set_max_delay] set_max_delay bounds"
}
if {[llength $shift_only]} {
    set names [lsort -unique [lmap key $shift_only {lindex $key 1}]]
    puts "Not in the model: [llength $shift_only] arcs of [join $names {, }], held constant in func"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set over {}
set written_worst 0.0
foreach difference $differences {
    lassign $difference clock port check edge written derated
    set written_worst [expr {max($written_worst, [optimism $check $written])}]
    if {[optimism $check $derated] > $bound_ps} {
        lappend over $difference
    }
}
lassign [worst $differences] clock port check edge written derated
set derated_worst [optimism $check $derated]
set worst_arc "$port $check $edge on $clock"

set failed 0
if {[llength $unpaired]} {
    puts "FAIL timing models $mode $corner: [llength $unpaired] arcs unpaired, such as [lindex $unpaired 0]"
    set failed 1
}
if {[llength $over]} {
    puts [format "FAIL timing models %s %s: %d arcs optimistic by more than %.1f ps with the top's derate, worst %.2f ps at %s" \
              $mode $corner [llength $over] $bound_ps $derated_worst $worst_arc]
    set failed 1
}
if {$failed} {
    exit 1
}
set arc_count [llength [lsort -unique [lmap difference $differences {lrange $difference 0 2}]]]
puts [format "PASS timing models %s %s: %d arcs paired, most optimistic %.2f ps with the top's derate (bound %.1f ps), %.2f ps as written" \
          $mode $corner $arc_count $derated_worst $bound_ps $written_worst]
