# ------------------------------------------------------------------
# edits.tcl
# Extra VDD straps on M6, one every 1.35 um
# ------------------------------------------------------------------

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set die   [$block getDieArea]
set swire [lindex [[$block findNet VDD] getSWires] 0]
for {set y 2000} {$y < [$die yMax] - 2000} {incr y 1350} {
    odb::dbSBox_create $swire $layer [$die xMin] $y [$die xMax] [expr {$y + 288}] STRIPE
}
