# ------------------------------------------------------------------
# taps.tcl
# Row cutting and well taps in every row piece
# ------------------------------------------------------------------

# The stock insertion leaves rows under 14 um beside a macro without
# taps, which covers every channel here. So each row piece gets a tap
# at both ends and one at least every PALMAS_TAP_PITCH between them.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
if {$master eq "NULL"} {
    utl::error FLW 910 "No tap cell $::env(TAP_CELL_NAME)"
}
set tap_width [$master getWidth]
set pitch     [expr {round($::env(PALMAS_TAP_PITCH) * $dbu)}]

set count 0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set x_low  [$box xMin]
    set x_high [expr {[$box xMax] - $tap_width}]
    if {$x_high < $x_low} {
        continue
    }
    set pieces [expr {max(1, int(ceil(double($x_high - $x_low) / $pitch)))}]
    set places {}
    for {set i 0} {$i <= $pieces} {incr i} {
        set x [expr {$x_low + round(double($x_high - $x_low) * $i / $pieces)}]
        set x [expr {$x_low + (($x - $x_low) / $site) * $site}]
        if {[lsearch -exact $places $x] < 0} {
            lappend places $x
        }
    }
    foreach x $places {
        set tap [odb::dbInst_create $block $master "TAP_[incr count]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus FIRM
        $tap setSourceType DIST
    }
}
utl::report "Taps: $count placed in [llength [$block getRows]] row pieces"
