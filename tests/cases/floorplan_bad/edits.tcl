# ------------------------------------------------------------------
# edits.tcl
# Faults laid into a placed design for the floorplan check
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name"
    }
    return $inst
}
proc shift {inst dx} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $::dbu)}] $y
}

# slot 0 west column 2 um into the west pin strip
foreach name {u_port0.u_buffer.u_slice0.u_macro u_port0.u_buffer.u_slice1.u_macro u_port0.u_route.u_table0.u_macro} {
    shift [macro $name] -2.0
}

# slot 2 west column turned to face away from its channel
set turned [macro u_port2.u_buffer.u_slice1.u_macro]
set corner_x [[$turned getBBox] xMin]
set corner_y [[$turned getBBox] yMin]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation $corner_x $corner_y

# slot 5 east column moved 3 um into its channel
foreach name {u_port5.u_buffer.u_slice2.u_macro u_port5.u_buffer.u_slice3.u_macro u_port5.u_route.u_table1.u_macro} {
    shift [macro $name] -3.0
}

# a link pin of port 1 moved to the north edge
set bpin [lindex [[$block findBTerm {lnk1_data[0]}] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 200}] [expr {$x + 12}] [$die yMax]

# scan chain 7 cut after its first flop
set first [[lindex [[[$block findBTerm {scan_in[7]}] getNet] getITerms] 0] getInst]
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        break
    }
}
