# ------------------------------------------------------------------
# abstract.tcl
# LEF abstract of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]
handoff_require {PALMAS_DB PALMAS_SOURCES PALMAS_LEF}

read_db $::env(PALMAS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[ord::get_db_tech] findLayer M7]

# ------------------------------------------------------------------
# Supply pins under the bumps
# ------------------------------------------------------------------

# The grid makes every M7 strap a supply pin over its whole length.
# The chip's bumps land on the straps only under their pads, and the
# drop analysis feeds the rails only there, so each supply pin is cut
# down to the strap pieces that the feed points cover.
proc strap_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $::m7} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

proc strap_box {boxes name x y} {
    foreach box $boxes {
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            return $box
        }
    }
    utl::error FLW 993 "Feed point ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}]) lies on no M7 strap of $name"
}

set step [expr {round(2.0 * $dbu)}]
dict for {name points} [handoff_feed_points $::env(PALMAS_SOURCES)] {
    set net   [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        utl::error FLW 994 "The layout has no supply pin $name"
    }
    set boxes [strap_boxes $net]

    # Points on one strap, 2 um apart, make one pin piece per pad. A
    # lone point gets one step of strap around it.
    set pieces {}
    foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set box [strap_box $boxes $name $x $y]
        set last [lindex $pieces end]
        if {[llength $last] && [lindex $last 0] eq $box && $y - [lindex $last 2] <= $step} {
            lset pieces end 2 $y
        } else {
            lappend pieces [list $box $y $y]
        }
    }

    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach piece $pieces {
        lassign $piece box low high
        if {$low == $high} {
            set low  [expr {max($low - $step / 2, [$box yMin])}]
            set high [expr {min($high + $step / 2, [$box yMax])}]
        }
        odb::dbBox_create $bpin $m7 [$box xMin] $low [$box xMax] $high
    }
    $bpin setPlacementStatus FIRM
    utl::report "Abstract: $name pin on [llength $pieces] M7 strap pieces, [llength $points] feed points"
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the
# top routes nothing across it.
set written $::env(PALMAS_LEF).written
write_abstract_lef -bloat_occupied_layers $written

set channel [open $written r]
set body [read $channel]
close $channel
file delete $written
regsub -line -all {^#.*\n} $body {} body

set name [file tail $::env(PALMAS_LEF)]
set channel [open $::env(PALMAS_LEF) w]
puts $channel "# ------------------------------------------------------------------"
puts $channel "# $name"
puts $channel "# Abstract of the routed $::handoff_top block (generated)"
puts $channel "# ------------------------------------------------------------------"
puts $channel ""
puts $channel "# Written by make handoff (flow/handoff/abstract.tcl) from the routed"
puts $channel "# database. Signal pins are those of the layout. VDD and VSS are the"
puts $channel "# pieces of the M7 straps under the bumps of the feed point list"
puts $channel "# (signoff/[file tail $::env(PALMAS_SOURCES)]). M1 to M7 are blocked over the"
puts $channel "# whole block."
puts $channel ""
puts -nonewline $channel $body
close $channel
utl::report "Abstract: [file normalize $::env(PALMAS_LEF)]"
