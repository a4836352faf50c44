# ------------------------------------------------------------------
# track_usage.tcl
# Grid and signal share of each routing layer's tracks
# ------------------------------------------------------------------

set platform $::env(PALMAS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PALMAS_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layers {M1 M2 M3 M4 M5 M6 M7}

# ------------------------------------------------------------------
# Tracks of each layer
# ------------------------------------------------------------------

# A layer's tracks run in its preferred direction: a horizontal layer
# has one track at each y of its grid, spanning the die's width.
array unset track_positions
array unset track_length
foreach name $layers {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        utl::error FLW 960 "Layer $name has no track grid"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set track_positions($name) [lsort -integer -unique [$grid getGridY]]
        set track_length($name) [$die dx]
    } else {
        set track_positions($name) [lsort -integer -unique [$grid getGridX]]
        set track_length($name) [$die dy]
    }
}

# ------------------------------------------------------------------
# Tracks taken by the grid
# ------------------------------------------------------------------

# A strap takes every track whose wire, of the layer's own width,
# would come closer to it than the layer's spacing. Each track keeps
# the spans that straps take along it, merged before they are summed.
proc blocked_span {name box} {
    set layer [[ord::get_db_tech] findLayer $name]
    set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}] [$box xMin] [$box xMax]]
    }
    return [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}] [$box yMin] [$box yMax]]
}

proc merged_length {spans} {
    set total 0
    set end -1
    set start -1
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $end} {
            if {$end > $start} {
                incr total [expr {$end - $start}]
            }
            set start $low
            set end $high
        } elseif {$high > $end} {
            set end $high
        }
    }
    if {$end > $start} {
        incr total [expr {$end - $start}]
    }
    return $total
}

array unset spans
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name ni $layers} {
                continue
            }
            lassign [blocked_span $name $box] low high along_low along_high
            set first [lsearch -integer -bisect $track_positions($name) $low]
            foreach position [lrange $track_positions($name) [expr {max($first, 0)}] end] {
                if {$position > $high} {
                    break
                }
                if {$position >= $low} {
                    lappend spans($name,$position) [list $along_low $along_high]
                }
            }
        }
    }
}

# ------------------------------------------------------------------
# Signal wire on each layer
# ------------------------------------------------------------------

array unset signal_length
foreach name $layers {
    set signal_length($name) 0
}

# The wire is decoded path by path; each point adds its distance from
# the one before on the layer that the path is on.
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$last ne "" && [info exists signal_length($layer)]} {
                lassign $last last_x last_y
                incr signal_length($layer) [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last [list $x $y]
        }
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $::env(PALMAS_REPORT) w]
puts $report "Track usage of [file tail $::env(PALMAS_DEF)]"
puts $report ""
puts $report [format "%-6s %-10s %7s %10s %10s %12s %10s" \
                  Layer Direction Tracks "Grid (%)" "Free (%)" "Signal (um)" "Signal (%)"]
foreach name $layers {
    set layer [$tech findLayer $name]
    set count [llength $track_positions($name)]
    set capacity [expr {double($count) * $track_length($name)}]
    set blocked 0
    foreach position $track_positions($name) {
        if {[info exists spans($name,$position)]} {
            incr blocked [merged_length $spans($name,$position)]
        }
    }
    set grid_share   [expr {100.0 * $blocked / $capacity}]
    set signal_share [expr {100.0 * $signal_length($name) / $capacity}]
    puts $report [format "%-6s %-10s %7d %10.1f %10.1f %12.0f %10.1f" \
                      $name [string tolower [$layer getDirection]] $count $grid_share \
                      [expr {100.0 - $grid_share}] \
                      [expr {double($signal_length($name)) / $dbu}] $signal_share]
    set ::palmas_grid_share($name) $grid_share
}
close $report
puts [read [open $::env(PALMAS_REPORT)]]
