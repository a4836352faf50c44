# ------------------------------------------------------------------
# pin_order.tcl
# Pin order of the layout against the pin plan
# ------------------------------------------------------------------

proc give_up {text} {
    puts "FAIL pin order: $text"
    exit 1
}

foreach name {PALMAS_DEF PALMAS_PLATFORM PALMAS_CONFIG PALMAS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach path [list $::env(PALMAS_DEF) {*}$::env(PALMAS_CONFIG)] {
    if {![file exists $path]} {
        give_up "no file at $path"
    }
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow handoff kit.tcl]

if {[catch {handoff_read_layout $::env(PALMAS_PLATFORM) $::env(PALMAS_DEF)} message]} {
    give_up "layout could not be read: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------
# Pins of the layout
# ------------------------------------------------------------------

# Each port's shapes as {layer xmin ymin xmax ymax}, sorted
proc pin_shapes {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set found [$bterm getName] [lsort $shapes]
    }
    return $found
}

proc place {shape} {
    lassign $shape layer x0 y0 x1 y1
    return [format "%s %.3f %.3f" $layer [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
}

proc side {shape} {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 <= [$::die xMin]} {
        return west
    } elseif {$x1 >= [$::die xMax]} {
        return east
    } elseif {$y0 <= [$::die yMin]} {
        return south
    } elseif {$y1 >= [$::die yMax]} {
        return north
    }
    return inside
}

# Interfaces as the interface specification groups the ports
proc interface {name} {
    if {[regexp {^lnk(\d)_} $name -> port]} {
        return [list 1$port "link $port"]
    } elseif {[regexp {^sa(\d)_} $name -> port]} {
        return [list 2$port "allocator $port"]
    } elseif {[regexp {^xb(\d)_} $name -> port]} {
        return [list 3$port "crossbar $port"]
    } elseif {[regexp {^csr_} $name]} {
        return [list 40 "register port"]
    } elseif {$name in {clk rst_n reg_clk reg_rst_n scan_en scan_mode} || [regexp {^scan_(in|out)\[\d+\]$} $name]} {
        return [list 00 "clocks, resets and test"]
    }
    return {}
}

set layout [pin_shapes]
set rows {}
set unknown {}
set unplaced {}
dict for {name shapes} $layout {
    if {![llength $shapes]} {
        lappend unplaced $name
        continue
    }
    set group [interface $name]
    if {![llength $group]} {
        lappend unknown $name
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set x [um [expr {($x0 + $x1) / 2}]]
    set y [um [expr {($y0 + $y1) / 2}]]
    set edge [side [lindex $shapes 0]]
    set along [expr {$edge in {west east} ? $y : $x}]
    set direction [string tolower [[$block findBTerm $name] getIoType]]
    lappend rows [list [lindex $group 0] [lindex $group 1] $edge $along $name $direction $layer $x $y]
}

# ------------------------------------------------------------------
# Pins of the plan
# ------------------------------------------------------------------

# The floorplan script places every port again on the same layout,
# with its own settings. The supply pins are left out: the grid makes
# them after the plan.
foreach path $::env(PALMAS_CONFIG) {
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(PALMAS_[A-Z_0-9]+)\s*[?:]?=\s*([^\s$]+)\s*$} $line -> name value]} {
            set ::env($name) $value
        }
    }
    close $channel
}
set ::env(PALMAS_ROOT) $root

foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
if {[catch {source [file join $root flow pins.tcl]} message]} {
    give_up "the pin plan could not be replayed: $message"
}
set plan [pin_shapes]

set moved {}
dict for {name shapes} $layout {
    if {![dict exists $plan $name]} {
        lappend moved "$name (not in the plan)"
    } elseif {[dict get $plan $name] ne $shapes} {
        lappend moved "$name at [place [lindex $shapes 0]], plan [place [lindex [dict get $plan $name] 0]]"
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $::env(PALMAS_REPORT) w]
puts $report "Pin order of $::handoff_top ([file tail $::env(PALMAS_DEF)])"
puts $report ""
puts $report "Positions are pin centres in microns from the die's lower left corner."
puts $report "West and east pins run south to north, south and north pins west to east."
puts $report ""
puts $report [format "%-24s %-10s %s" Side Ports Layers]
foreach edge {west east south north inside} {
    set count 0
    set layers {}
    foreach row $rows {
        if {[lindex $row 2] eq $edge} {
            incr count
            lappend layers [lindex $row 6]
        }
    }
    if {$count} {
        puts $report [format "%-24s %-10d %s" $edge $count [join [lsort -unique $layers] " "]]
    }
}
puts $report ""
puts $report [format "%-24s %-18s %-7s %-6s %-6s %10s %10s" Interface Port Dir Side Layer "X (um)" "Y (um)"]
set last ""
foreach row [lsort -integer -index 0 [lsort -index 2 [lsort -real -index 3 $rows]]] {
    lassign $row key group edge along name direction layer x y
    if {$group ne $last && $last ne ""} {
        puts $report ""
    }
    set last $group
    puts $report [format "%-24s %-18s %-7s %-6s %-6s %10.3f %10.3f" $group $name $direction $edge $layer $x $y]
}
puts $report ""

set faults {}
if {[llength $unplaced]} {
    lappend faults "[llength $unplaced] ports without a pin, such as [join [lrange $unplaced 0 4] {, }]"
}
if {[llength $unknown]} {
    lappend faults "[llength $unknown] ports of no interface, such as [join [lrange $unknown 0 4] {, }]"
}
if {[llength $moved]} {
    lappend faults "[llength $moved] pins away from the pin plan, such as [join [lrange $moved 0 3] {; }]"
}
if {[llength $faults]} {
    set verdict "FAIL pin order: [join $faults {; }]"
} else {
    set verdict "PASS pin order: [llength $rows] ports on the sides, layers and places of the pin plan"
}
puts $report $verdict
close $report
puts $verdict
exit [expr {[llength $faults] ? 1 : 0}]
