# ------------------------------------------------------------------
# abstract_check.tcl
# LEF abstract held to the routed layout
# ------------------------------------------------------------------

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}
proc pass {text} {
    puts "ok    $text"
}
proc give_up {text} {
    puts "FAIL abstract: $text"
    exit 1
}

foreach name {PALMAS_DEF PALMAS_PLATFORM PALMAS_LEF PALMAS_SOURCES} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        give_up "$name is not set or names no file"
    }
}
source [file join [file dirname [info script]] kit.tcl]

if {[catch {
    handoff_read_layout $::env(PALMAS_PLATFORM) $::env(PALMAS_DEF)
    read_lef $::env(PALMAS_LEF)
} message]} {
    give_up "layout or abstract could not be read: $message"
}
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set master [$db findMaster $::handoff_top]
if {$master eq "NULL"} {
    give_up "$::env(PALMAS_LEF) has no macro $::handoff_top"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Shapes as sorted {layer xmin ymin xmax ymax}, from the die's corner
proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] \
                           [expr {[$box xMin] - [$::die xMin]}] [expr {[$box yMin] - [$::die yMin]}] \
                           [expr {[$box xMax] - [$::die xMin]}] [expr {[$box yMax] - [$::die yMin]}]]
    }
    return [lsort $found]
}

proc master_shapes {mterm} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    return [shapes $boxes]
}

# ------------------------------------------------------------------
# Size
# ------------------------------------------------------------------

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault "size [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
} else {
    pass "size [um [$die dx]] x [um [$die dy]] um, as the die"
}

# ------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------

set missing {}
set moved {}
set turned {}
set layer_count {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend turned "$name ([$mterm getIoType])"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    set layout [shapes $boxes]
    set abstract [master_shapes $mterm]
    if {$layout ne $abstract} {
        lappend moved $name
    }
    foreach shape $abstract {
        dict incr layer_count [lindex $shape 0]
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend extra [$mterm getName]
    }
}
foreach {list text} {missing "ports without a pin" moved "pins off their layout shapes"
                     turned "pins of the wrong direction" extra "pins of no port"} {
    set names [set $list]
    if {[llength $names]} {
        fault "[llength $names] $text, such as [join [lrange $names 0 4] {, }]"
    }
}
if {![llength $missing] && ![llength $moved] && ![llength $turned] && ![llength $extra]} {
    set layers [lmap {layer count} [lsort -stride 2 $layer_count] {format "%s %d" $layer $count}]
    pass "[llength [$master getMTerms]] pins, signal pins as laid out ([join $layers {, }])"
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# Each supply pin shape lies on an M7 strap of its net and holds a feed
# point of it, and the shapes cover every feed point of the net.
set feeds [handoff_feed_points $::env(PALMAS_SOURCES)]
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        fault "no $type pin $name"
        continue
    }
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [shapes [list $box]]
            }
        }
    }
    set pieces [master_shapes $mterm]
    set off_strap 0
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        set on 0
        foreach strap $straps {
            lassign [lindex $strap 0] strap_layer sx0 sy0 sx1 sy1
            if {$layer eq "M7" && $sx0 <= $x0 && $x1 <= $sx1 && $sy0 <= $y0 && $y1 <= $sy1} {
                set on 1
                break
            }
        }
        if {!$on} {
            incr off_strap
        }
    }
    set uncovered 0
    set fed {}
    foreach point [dict get $feeds $name] {
        lassign $point x y
        set x [expr {round($x * $dbu) - [$die xMin]}]
        set y [expr {round($y * $dbu) - [$die yMin]}]
        set covered 0
        foreach piece $pieces {
            lassign $piece layer x0 y0 x1 y1
            if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                set covered 1
                dict set fed $piece 1
            }
        }
        if {!$covered} {
            incr uncovered
        }
    }
    set unfed [expr {[llength $pieces] - [dict size $fed]}]
    if {$off_strap || $uncovered || $unfed || ![llength $pieces]} {
        fault "$name: [llength $pieces] shapes, $off_strap off the M7 straps, $unfed without a feed point,\
               $uncovered of [llength [dict get $feeds $name]] feed points uncovered"
    } else {
        pass "$name: [llength $pieces] M7 shapes on its straps, covering all [llength [dict get $feeds $name]] feed points"
    }
}

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------

set blocked {}
foreach shape [shapes [$master getObstructions]] {
    lassign $shape layer x0 y0 x1 y1
    if {[[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING"} {
        continue
    }
    if {$x0 <= 0 && $y0 <= 0 && $x1 >= [$die dx] && $y1 >= [$die dy]} {
        lappend blocked $layer
    }
}
set blocked [lsort -unique $blocked]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
    fault "whole-die obstructions on '$blocked', not on M1 to M7"
} else {
    pass "obstructions over the whole die on M1 to M7"
}

if {[llength $faults]} {
    puts "FAIL abstract: [llength $faults] faults in [file tail $::env(PALMAS_LEF)]"
    exit 1
}
puts "PASS abstract: [file tail $::env(PALMAS_LEF)] matches [file tail $::env(PALMAS_DEF)]"
