# ------------------------------------------------------------------
# outline.tcl
# Die and core from synthesized area and target utilization, or frozen
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Synthesized area
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------

set site        [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
if {$site eq "NULL"} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} {
            break
        }
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set utilization $::env(PALMAS_UTILIZATION)
set aspect      $::env(PALMAS_ASPECT)
set margin      $::env(PALMAS_CORE_MARGIN)

# A level made after the outline was frozen names the frozen core in
# PALMAS_CORE_WIDTH and PALMAS_CORE_HEIGHT, in um, on the site and row
# grid; without them the core is sized from the netlist.
set fixed_width  [expr {[info exists ::env(PALMAS_CORE_WIDTH)]  ? $::env(PALMAS_CORE_WIDTH)  : ""}]
set fixed_height [expr {[info exists ::env(PALMAS_CORE_HEIGHT)] ? $::env(PALMAS_CORE_HEIGHT) : ""}]
if {($fixed_width eq "") != ($fixed_height eq "")} {
    utl::error FLW 980 "PALMAS_CORE_WIDTH and PALMAS_CORE_HEIGHT must be set together"
}
if {$fixed_width ne ""} {
    set sites [expr {$fixed_width / $site_width}]
    set rows  [expr {$fixed_height / $row_height}]
    if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
        utl::error FLW 981 "frozen core $fixed_width x $fixed_height um is off the site and row grid"
    }
    set core_width  [expr {round($sites) * $site_width}]
    set core_height [expr {round($rows) * $row_height}]
} else {
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set core_width  [expr {ceil(sqrt($core_target * $aspect) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
                 $cell_area $macro_area $core_width $core_height $die_width $die_height \
                 [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Record for the floorplan check
set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record [format "cell_area_um2 %.3f" $cell_area]
puts $record [format "macro_area_um2 %.3f" $macro_area]
puts $record [format "core_width_um %.3f" $core_width]
puts $record [format "core_height_um %.3f" $core_height]
close $record
