# ------------------------------------------------------------------
# edits.tcl
# Two crossbar data pins of port 3 swapped
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set first  [$block findBTerm {xb3_data[0]}]
set second [$block findBTerm {xb3_data[1]}]

set shapes {}
foreach bterm [list $first $second] {
    set bpin [lindex [$bterm getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
}

foreach bterm [list $second $first] shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus PLACED
}
