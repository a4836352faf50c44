# ------------------------------------------------------------------
# island_list.tcl
# Spare islands and the clock leaves nearest their flops
# ------------------------------------------------------------------

proc give_up {text} {
    puts "FAIL island list: $text"
    exit 1
}

foreach name {PALMAS_DEF PALMAS_PLATFORM PALMAS_SDC PALMAS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set corner $::env(PALMAS_CORNER)
if {$corner eq "SS"} {
    if {![info exists ::env(PALMAS_LIST)] || $::env(PALMAS_LIST) eq ""} {
        give_up "PALMAS_LIST is not set"
    }
} elseif {$corner eq "FF"} {
    if {![info exists ::env(PALMAS_LEAF_TABLE)] || $::env(PALMAS_LEAF_TABLE) eq ""} {
        give_up "PALMAS_LEAF_TABLE is not set"
    }
} else {
    give_up "corner $corner is neither SS nor FF"
}

# ------------------------------------------------------------------
# Design at the corner
# ------------------------------------------------------------------

set platform $::env(PALMAS_PLATFORM)
set lib_dir  $platform/lib/NLDM
if {[catch {
    foreach vt {R L SL} {
        # Where the kit ships two releases of a library, sign-off reads
        # the earlier one.
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]] 0]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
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
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# As in the clock check: sign-off's SPEF when PALMAS_SPEF names it,
# otherwise an extraction with the level's rules, written out and read
# back, because the timer sees extracted wires only through a SPEF.
if {[info exists ::env(PALMAS_SPEF)] && $::env(PALMAS_SPEF) ne ""} {
    set spef $::env(PALMAS_SPEF)
    if {![file readable $spef]} {
        give_up "SPEF $spef cannot be read"
    }
    set wires "read from $spef"
} else {
    foreach name {PALMAS_RULES PALMAS_SPEF_OUT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            give_up "$name is not set"
        }
    }
    set spef $::env(PALMAS_SPEF_OUT)
    if {[catch {
        file mkdir [file dirname $spef]
        source $platform/setRC.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PALMAS_RULES)
        write_spef $spef
    } message]} {
        give_up "extraction failed: $message"
    }
    set wires "extracted with rules [file normalize $::env(PALMAS_RULES)] to $spef"
}
if {[catch {read_spef $spef} message]} {
    give_up "SPEF $spef could not be read: $message"
}
unset_timing_derate

# Pin properties read a timing graph that no report may have built yet;
# the timer crashed on them without this.
report_wns

# ------------------------------------------------------------------
# Islands and spare flops
# ------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

set islands [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role]} {
        continue
    }
    dict lappend islands $index $inst
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend spare_flops [list $index [$inst getName] $inst]
    }
}
if {![dict size $islands]} {
    give_up "no spare island in $::env(PALMAS_DEF)"
}
if {![llength $spare_flops]} {
    give_up "no spare flop in $::env(PALMAS_DEF)"
}
set spare_flops [lsort -dictionary -index 1 $spare_flops]

# ------------------------------------------------------------------
# Ungated leaf buffers
# ------------------------------------------------------------------

proc is_pass_cell {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Clock port behind a net through buffers and inverters, or why none:
# {clk {}}, {{} "clock gate NAME"}, {{} "NAME (MASTER)"}
proc clock_source {net} {
    set seen {}
    while {1} {
        if {[info exists ::source_of($net)]} {
            set result $::source_of($net)
            break
        }
        lappend seen $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set result [list "" "undriven net [$net getName]"]
            break
        }
        if {[string match *dbBTerm* $driver]} {
            set result [list [$driver getName] ""]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set result [list "" "clock gate [$inst getName]"]
            break
        }
        if {![is_pass_cell $master]} {
            set result [list "" "[$inst getName] ($master)"]
            break
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL" || [llength $seen] > 64} {
            set result [list "" "no path through [$inst getName]"]
            break
        }
        set net $input
    }
    foreach visited $seen {
        set ::source_of($visited) $result
    }
    return $result
}

# A leaf is a buffer or inverter that drives register clock pins
# directly. Only leaves reached from their clock port through buffers
# and inverters alone are offered, since a fix on a leaf behind a clock
# gate would stop with the gate. Spare flops and macros are not
# registers here.
set leaves [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        continue
    }
    set leaf [$driver getInst]
    if {[is_pass_cell [[$leaf getMaster] getName]]} {
        dict set leaves [$leaf getName] [list $leaf [$driver getMTerm]]
    }
}

set ungated {clk {} reg_clk {}}
set left_out [dict create]
dict for {name entry} $leaves {
    lassign $entry leaf output
    set input NULL
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    if {$input eq "NULL"} {
        dict incr left_out "input open"
        continue
    }
    lassign [clock_source $input] port reason
    if {$port in {clk reg_clk}} {
        dict lappend ungated $port [list $name $leaf [$output getName] {*}[centre $leaf]]
    } elseif {$port ne ""} {
        dict incr left_out "from port $port"
    } elseif {[string match "clock gate*" $reason]} {
        dict incr left_out "behind a clock gate"
    } else {
        dict incr left_out "behind other logic"
    }
}
if {![llength [dict get $ungated clk]]} {
    give_up "clk has no ungated leaf buffer"
}

# ------------------------------------------------------------------
# Nearest leaf of each clock to each spare flop
# ------------------------------------------------------------------

set chosen {}
set rows {}
foreach entry $spare_flops {
    lassign $entry index name inst
    lassign [centre $inst] x y
    foreach clock {clk reg_clk} {
        set best {}
        foreach leaf [dict get $ungated $clock] {
            lassign $leaf leaf_name - - leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $leaf $distance]
            }
        }
        lappend rows [list $name $clock {*}$best]
        if {[llength $best]} {
            dict set chosen [lindex $best 0 0] [lindex $best 0]
        }
    }
}

# ------------------------------------------------------------------
# Latency and free load of the chosen leaves
# ------------------------------------------------------------------

# Latency is the clock's arrival at a leaf's output without derates,
# as in the clock check, and free load is the output's Liberty
# max_capacitance less its present load, both at the run's corner.

set timing [dict create]
dict for {name leaf} $chosen {
    lassign $leaf - inst output
    set pin [get_pins $name/$output]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        give_up "no clock arrival at $name/$output"
    }
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose -net [get_nets -of_objects $pin]
    set report [sta::redirect_string_end]
    if {![regexp {max capacitance\s+(-?[\d.]+)\s+capacitance\s+(-?[\d.]+)\s+-+\s+Slack\s+(-?[\d.]+)} \
              $report -> limit load free]} {
        give_up "no max_capacitance check for $name/$output at $corner: $report"
    }
    dict set timing $name [list $arrival $limit $load $free]
}

# The fast run leaves its latencies for the slow run, which writes the
# list.
if {$corner eq "FF"} {
    set channel [open $::env(PALMAS_LEAF_TABLE) w]
    dict for {name figures} $timing {
        puts $channel [format "%s %.1f" $name [lindex $figures 0]]
    }
    close $channel
    puts "PASS island list FF: [dict size $timing] leaves timed, wires $wires"
    exit 0
}

set fast [dict create]
if {[info exists ::env(PALMAS_FAST_LEAVES)] && $::env(PALMAS_FAST_LEAVES) ne ""} {
    if {[catch {open $::env(PALMAS_FAST_LEAVES) r} channel]} {
        give_up "fast leaf table cannot be read: $channel"
    }
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+) (-?[\d.]+)$} $line -> name arrival]} {
            give_up "fast leaf table line not understood: $line"
        }
        dict set fast $name $arrival
    }
    close $channel
    dict for {name leaf} $chosen {
        if {![dict exists $fast $name]} {
            give_up "fast leaf table has no $name"
        }
    }
}

# ------------------------------------------------------------------
# List
# ------------------------------------------------------------------

set channel [open $::env(PALMAS_LIST) w]
puts $channel "Spare islands of $::env(PALMAS_DEF)"
puts $channel ""
puts $channel "Centres are the mean of the island's cell centres (um)."
puts $channel ""
puts $channel [format "%6s %9s %9s  %s" Island "Centre x" "Centre y" Cells]
set roles {tie inv0 inv1 buf0 buf1 nand0 nand1 nor0 nor1 aoi oai xor flop0 flop1}
foreach index [lsort -integer [dict keys $islands]] {
    set cells {}
    foreach inst [dict get $islands $index] {
        set role [regsub {^spare_\d+_} [$inst getName] {}]
        set rank [lsearch -exact $roles $role]
        lappend cells [list [expr {$rank < 0 ? [llength $roles] : $rank}] [$inst getName]]
    }
    set cells [lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}]
    set points [lmap inst [dict get $islands $index] {centre $inst}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set line [format "%6d %9.3f %9.3f " $index $x $y]
    foreach cell $cells {
        if {[string length $line] + [string length $cell] > 118} {
            puts $channel $line
            set line [string repeat " " 27]
        }
        append line " $cell"
    }
    puts $channel $line
}
puts $channel ""

set counts [lmap clock {clk reg_clk} {format "%s %d" $clock [llength [dict get $ungated $clock]]}]
set skipped [join [lmap {reason count} $left_out {format "%d %s" $count $reason}] ", "]
puts $channel "Ungated leaf buffers: [join $counts {, }]; other register clock drivers left out:\
               [expr {$skipped eq {} ? {none} : $skipped}]."
puts $channel "Leaves are cells that drive register clock pins directly, with only buffers and inverters from"
puts $channel "their clock port. Locations are cell centres (um), distance is Manhattan from the spare flop's"
puts $channel "centre (um), latency is the clock arrival at the leaf's output (ps) and free load is"
puts $channel "max_capacitance less present load at SS (fF). Wires at SS $wires."
puts $channel ""
set fast_column [expr {[dict size $fast] ? "Lat. FF" : ""}]
puts $channel [format "%-16s %-8s %-36s %-22s %8s %8s %8s %8s %8s %9s" \
                   "Spare flop" Clock "Leaf" Master "x" "y" Distance "Lat. SS" $fast_column "Free load"]
set missing_reg 0
foreach row $rows {
    lassign $row flop clock leaf distance
    if {![llength $leaf]} {
        puts $channel [format "%-16s %-8s none: %s has no ungated leaf buffer" $flop $clock $clock]
        incr missing_reg
        continue
    }
    lassign $leaf name inst output leaf_x leaf_y
    lassign [dict get $timing $name] arrival limit load free
    set fast_value [expr {[dict size $fast] ? [format "%.1f" [dict get $fast $name]] : ""}]
    puts $channel [format "%-16s %-8s %-36s %-22s %8.3f %8.3f %8.2f %8.1f %8s %9.2f" \
                       $flop $clock $name [[$inst getMaster] getName] $leaf_x $leaf_y $distance \
                       $arrival $fast_value $free]
}
close $channel

set coverage [expr {$missing_reg ? "no ungated reg_clk leaf" : "every flop has a leaf of each clock"}]
puts "PASS island list: [dict size $islands] islands, [llength $spare_flops] spare flops, [dict size $chosen] leaves\
      ([join $counts {, }] ungated), $coverage; written to $::env(PALMAS_LIST)"
