# ------------------------------------------------------------------
# clock_insertion_check.tcl
# Clock insertion delay and skew at one corner
# ------------------------------------------------------------------

# Insertion is the clk arrival, without derates, from the pin to every
# register clock pin and every SRAM clock pin, with the SDC's driver
# on the port. The limit binds at the slow corner; the typical and fast
# corners are reported. reg_clk, to its registers, is reported at every
# corner against no limit, since none is locked for it.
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

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The timer sees the extracted wires only once they are written out
# and read back as SPEF; without that it times pin loads alone. The
# platform's RC settings must come first, because they give the tech
# its via resistances, which the extraction uses and the LEF lacks.
# With PALMAS_SPEF the check reads that file (sign-off's extraction)
# instead of extracting.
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
    set clock_net [[ord::get_db_block] findNet clk]
    if {$clock_net eq "NULL" || [$clock_net getWire] eq "NULL"} {
        give_up "clk has no routed wires in $::env(PALMAS_DEF)"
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

# Every clock pin on a routed net must have its wires from the SPEF.
# The report lists unannotated drivers, and the loads that a partly
# annotated net leaves out. A net without wires in the layout rightly
# has no parasitics.
set block [ord::get_db_block]
set clock_sources {}
foreach clock {clk reg_clk} {
    foreach source [get_property [get_clocks $clock] sources] {
        lappend clock_sources [get_full_name $source]
    }
}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $report "\n"] {
    if {[string match Found* $line]} {
        puts "Parasitics: $line"
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {$name in $clock_sources} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || ![llength [get_property $pin clocks]]} {
            continue
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    give_up "[llength $unannotated] clock pins of routed nets have no parasitics in $spef, such as [lindex $unannotated 0]"
}

# ------------------------------------------------------------------
# Arrival at every clk and reg_clk sink
# ------------------------------------------------------------------

set registers {}
set reg_clk_registers {}
set srams {}
set sram_instances {}
set unclocked {}
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set macro [$master isBlock]
    if {!$macro && ![regexp {^(SDF|DFF)} [$master getName]]} {
        continue
    }
    set name [$inst getName]

    # Spare flops are left out by name: their clock pins are tied low
    # and on no tree, so they see no clock. The island check holds them
    # to being tied and unclocked.
    if {[string match spare_* $name]} {
        incr spares
        continue
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {[llength $clocks] == 0} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {$clocks ni {clk reg_clk}} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            give_up "no arrival at [get_full_name $pin]"
        }
        if {$clocks eq "reg_clk"} {
            if {$macro} {
                give_up "reg_clk reaches the macro $name"
            }
            lappend reg_clk_registers [list $arrival [get_full_name $pin]]
        } elseif {$macro} {
            lappend srams [list $arrival $name [get_property $pin lib_pin_name]]
            dict set sram_instances $name 1
        } else {
            lappend registers [list $arrival [get_full_name $pin]]
        }
    }
}
if {[llength $unclocked]} {
    give_up "[llength $unclocked] clock pins see no clock, such as [lindex $unclocked 0]"
}
if {[llength $registers] < 1000 || [llength $srams] == 0} {
    give_up "found [llength $registers] clk registers and [llength $srams] SRAM clock pins"
}
if {[llength $reg_clk_registers] == 0} {
    give_up "found no reg_clk registers"
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# Count, earliest, latest, mean and skew of {arrival name} entries
proc spread {entries} {
    set entries [lsort -real -index 0 $entries]
    set earliest [lindex $entries 0]
    set latest [lindex $entries end]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
    return [list [llength $entries] $earliest $latest $mean \
                 [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}

set sram_pins [lmap entry $srams {list [lindex $entry 0] [join [lrange $entry 1 2] /]}]
set groups [list registers [spread $registers] "SRAM clock pins" [spread $sram_pins] \
                "all sinks" [spread [concat $registers $sram_pins]]]
set register_mean [lindex [dict get $groups registers] 3]

puts ""
if {$spares} {
    puts "$spares spare flops left out"
}
puts "clk at $corner, wires $wires"
puts [format "%-16s %6s %9s %9s %9s %9s" Sinks Count Earliest Latest Mean Skew]
dict for {group figures} $groups {
    lassign $figures count earliest latest mean skew
    puts [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f" \
              $group $count [lindex $earliest 0] [lindex $latest 0] $mean $skew]
}
foreach group {registers "SRAM clock pins"} {
    lassign [dict get $groups $group] count earliest latest
    puts [format "  %-16s earliest at %s, latest at %s" $group [lindex $earliest 1] [lindex $latest 1]]
}

puts ""
puts [format "SRAM clock pins at %s (%d SRAMs), against the register mean of %.1f ps" \
          $corner [dict size $sram_instances] $register_mean]
puts [format "%-40s %-5s %9s %9s" Instance Pin Arrival Offset]
foreach entry [lsort -dictionary -index 1 $srams] {
    lassign $entry arrival instance pin
    puts [format "%-40s %-5s %9.1f %+9.1f" $instance $pin $arrival [expr {$arrival - $register_mean}]]
}
puts ""

lassign [spread $reg_clk_registers] count earliest latest mean skew
puts "reg_clk at $corner, wires $wires"
puts [format "%-16s %6s %9s %9s %9s %9s" Sinks Count Earliest Latest Mean Skew]
puts [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f" registers $count [lindex $earliest 0] [lindex $latest 0] $mean $skew]
puts [format "  %-16s earliest at %s, latest at %s" registers [lindex $earliest 1] [lindex $latest 1]]
puts ""
set reg_clk_figures [format "insertion %.1f ps (no limit), skew %.1f ps, %d registers %.1f to %.1f ps, mean %.1f" \
                         [lindex $latest 0] $skew $count [lindex $earliest 0] [lindex $latest 0] $mean]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

lassign [dict get $groups "all sinks"] count earliest latest mean skew
set insertion [lindex $latest 0]
set figures [format "insertion %.1f ps (limit %.0f at SS), skew %.1f ps" $insertion $limit_ps $skew]
foreach {group label} {registers registers "SRAM clock pins" SRAMs} {
    lassign [dict get $groups $group] count earliest latest mean skew
    append figures [format ", %s %.1f to %.1f ps (skew %.1f)" \
                        $label [lindex $earliest 0] [lindex $latest 0] $skew]
}
puts "PASS clock insertion reg_clk $corner: $reg_clk_figures"
if {$corner eq "SS" && $insertion > $limit_ps} {
    puts "FAIL clock insertion $corner: $figures"
    exit 1
}
puts "PASS clock insertion $corner: $figures"
