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

    set free [expr {$die_width - 2 * $strip - 16 * $column_width - 6 * $gap - $spine}]
    set channel [expr {floor($free / 8 / $site_width) * $site_width}]

    # Columns sit on the manufacturing grid; the rows beside them are
    # cut to whole sites.
    set slots {}
    set x [expr {ceil($strip * 1000) / 1000.0}]
    for {set port 0} {$port < 8} {incr port} {
        set left_x  $x
        set right_x [expr {round(($left_x + $column_width + $channel) * 1000) / 1000.0}]
        set end_x   [expr {round(($right_x + $column_width) * 1000) / 1000.0}]
        lappend slots [dict create \
            left_x    $left_x \
            right_x   $right_x \
            channel_x [expr {$left_x + $column_width + $channel / 2}] \
            end_x     $end_x]
        set step [expr {$port == 3 ? $spine : $gap}]
        set x [expr {round(($end_x + $step) * 1000) / 1000.0}]
    }
    set spine_x [expr {([dict get [lindex $slots 3] end_x] + [dict get [lindex $slots 4] left_x]) / 2}]

    # ------------------------------------------------------------------
    # Rows of macros, south to north
    # ------------------------------------------------------------------

    set macro_gap [expr {double($::env(PALMAS_MACRO_GAP))}]
    set south     [expr {double($::env(PALMAS_SOUTH_STRIP))}]
    set buffer0_y [expr {$core_y + ceil(($south - $core_y) / $row_height) * $row_height}]
    set buffer1_y [expr {$core_y + ceil(($buffer0_y + $buffer_height + $macro_gap - $core_y) / $row_height) * $row_height}]
    set table_y   [expr {$core_y + ceil(($buffer1_y + $buffer_height + $macro_gap - $core_y) / $row_height) * $row_height}]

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
