# ------------------------------------------------------------------
# slots.tcl
# Port slot geometry shared by pins, macros and checks
# ------------------------------------------------------------------

# Returns a dict in microns, die coordinates: channel, spine_x and
# slots (a list, port 0 first, of dicts with left_x, right_x,
# channel_x and end_x), buffer_y (two values) and table_y.
proc palmas_slots {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set die_width  [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    set core_x     [expr {double([$core xMin]) / $dbu}]
    set core_y     [expr {double([$core yMin]) / $dbu}]

    set row   [lindex [$block getRows] 0]
    set site  [$row getSite]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]

    set buffer_master [$db findMaster fakeregfile_128x64]
    set table_master  [$db findMaster fakeram7_256x32]
    set buffer_width  [expr {double([$buffer_master getWidth]) / $dbu}]
    set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
    set table_width   [expr {double([$table_master getWidth]) / $dbu}]
    set table_height  [expr {double([$table_master getHeight]) / $dbu}]
    set column_width  [expr {max($buffer_width, $table_width)}]

    set strip [expr {double($::env(PALMAS_PIN_STRIP))}]
    set gap   [expr {double($::env(PALMAS_SLOT_GAP))}]
    set spine [expr {double($::env(PALMAS_SPINE))}]

    # ------------------------------------------------------------------
    # Columns, west to east
    # ------------------------------------------------------------------

    # One site of each channel is kept back, so that the columns can
    # move to where no M5 track crosses their M4 pins: a track over a
    # pin draws the router's via onto it, beside the SRAM's M4 supply
    # bars, which it cannot then route clean. The left column moves
    # east and the right one west, so the gaps keep their width.
    set free [expr {$die_width - 2 * $strip - 16 * $column_width - 6 * $gap - $spine}]
    set channel [expr {floor($free / 8 / $site_width) * $site_width - $site_width}]

    # Columns sit on the manufacturing grid; the rows beside them are
    # cut to whole sites.
    set slots {}
    set x [expr {ceil($strip * 1000) / 1000.0}]
    for {set port 0} {$port < 8} {incr port} {
        set left_x  [palmas_pins_off_tracks $x $buffer_master MY up]
        set right_x [expr {round(($left_x + $column_width + $channel) * 1000) / 1000.0}]
        set right_x [palmas_pins_off_tracks $right_x $buffer_master R0 down]
        set end_x   [expr {round(($right_x + $column_width) * 1000) / 1000.0}]
        lappend slots [dict create \
            left_x    $left_x \
            right_x   $right_x \
            channel_x [expr {($left_x + $column_width + $right_x) / 2}] \
            end_x     $end_x]
        set step [expr {$port == 3 ? $spine : $gap}]
        set x [expr {round(($end_x + $step) * 1000) / 1000.0}]
    }
    set spine_x [expr {([dict get [lindex $slots 3] end_x] + [dict get [lindex $slots 4] left_x]) / 2}]

    # ------------------------------------------------------------------
    # Rows of macros, south to north
    # ------------------------------------------------------------------

    # Each macro then rises to the first place where its M4 pins lie on
    # M4 tracks, or the router finds no way into them.
    set macro_gap [expr {double($::env(PALMAS_MACRO_GAP))}]
    set south     [expr {double($::env(PALMAS_SOUTH_STRIP))}]
    set buffer0_y [expr {$core_y + ceil(($south - $core_y) / $row_height) * $row_height}]
    set buffer0_y [palmas_on_pin_tracks $buffer0_y $buffer_master]
    set buffer1_y [expr {$core_y + ceil(($buffer0_y + $buffer_height + $macro_gap - $core_y) / $row_height) * $row_height}]
    set buffer1_y [palmas_on_pin_tracks $buffer1_y $buffer_master]
    set table_y   [expr {$core_y + ceil(($buffer1_y + $buffer_height + $macro_gap - $core_y) / $row_height) * $row_height}]
    set table_y   [palmas_on_pin_tracks $table_y $table_master]

    return [dict create \
        die_width    $die_width \
        die_height   $die_height \
        channel      $channel \
        column_width $column_width \
        spine_x      $spine_x \
        slots        $slots \
        buffer_y     [list $buffer0_y $buffer1_y] \
        table_y      $table_y \
        top_y        [expr {$table_y + $table_height}] \
        east_strip   [expr {$die_width - [dict get [lindex $slots 7] end_x]}]]
}

# Lowest y, in microns, at or above the given one, at which the macro's
# M4 pins sit on the M4 tracks
proc palmas_on_pin_tracks {y master} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer M4]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step

    lassign [lindex [palmas_m4_pin $master] 1] pin_low pin_high
    set offset [expr {($pin_low + $pin_high) / 2}]

    set low [expr {round($y * $dbu)}]
    set phase [expr {($low + $offset - $origin) % $step}]
    if {$phase != 0} {
        set low [expr {$low + $step - $phase}]
    }
    return [expr {double($low) / $dbu}]
}

# M4 pin of a macro, as {low high} in x and {low high} in y, database
# units from the macro's origin in orientation R0
proc palmas_m4_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
                    return [list [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]]
                }
            }
        }
    }
    utl::error FLW 908 "[$master getName] has no M4 pin"
}

# Nearest x, in microns, up or down from the given one, at which the
# macro's M4 pins lie midway between two M5 tracks
proc palmas_pins_off_tracks {x master orientation direction} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer M5]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step

    lassign [lindex [palmas_m4_pin $master] 0] pin_low pin_high
    if {$orientation eq "MY"} {
        set width [$master getWidth]
        lassign [list [expr {$width - $pin_high}] [expr {$width - $pin_low}]] pin_low pin_high
    }
    set margin [expr {($step - ($pin_high - $pin_low)) / 2}]

    set low [expr {round($x * $dbu)}]
    set phase [expr {($low + $pin_low - $origin - $margin) % $step}]
    if {$phase != 0} {
        if {$direction eq "up"} {
            set low [expr {$low + $step - $phase}]
        } else {
            set low [expr {$low - $phase}]
        }
    }
    return [expr {double($low) / $dbu}]
}
