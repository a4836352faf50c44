# ------------------------------------------------------------------
# edits.tcl
# Detour on one SRAM clock wire
# ------------------------------------------------------------------

# The M4 wire that ends on one route table's clock pin is cut short of
# the pin, and the pin is reached instead through about 250 um of M3
# laid as a serpentine over the macro, where its blockage keeps every
# other wire away. The net's cells and the rest of its route stay; its
# patch rectangles, some tens of nanometres across, are not copied.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set length [expr {250 * $dbu}]
set pitch  [expr {round(0.144 * $dbu)}]
set gap    [expr {round(0.2 * $dbu)}]
set step   [expr {round(0.3 * $dbu)}]

set sram [$block findInst u_port1.u_route.u_table0.u_macro]
if {$sram eq "NULL"} {
    error "SRAM u_port1.u_route.u_table0.u_macro not found"
}
set pin [$sram findITerm clk]
set net [$pin getNet]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "the SRAM's clock pin has no routed net"
}
set pin_box [$pin getBBox]
set macro_box [$sram getBBox]

# ------------------------------------------------------------------
# Route as it stands
# ------------------------------------------------------------------

# Paths as {layer x y shapes}, each shape {wire x y} or {via name x y}
set paths {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$iterator begin [$net getWire]
while {[$iterator getNextPath $path]} {
    set start [$path cget -point]
    set shapes {}
    while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set end [$path_shape cget -point]
        if {[$shape isVia]} {
            lappend shapes [list via [[$shape getTechVia] getName] [$end getX] [$end getY]]
        } else {
            lappend shapes [list wire [$end getX] [$end getY]]
        }
    }
    if {[llength $shapes]} {
        lappend paths [list [[$path cget -layer] getName] [$start getX] [$start getY] $shapes]
    }
}

# The M4 segment that starts on the pin
set cut -1
foreach entry $paths {
    lassign $entry layer x y shapes
    if {$layer eq "M4" && [llength $shapes] == 1 && [lindex $shapes 0 0] eq "wire"
        && [$pin_box xMin] <= $x && $x <= [$pin_box xMax]
        && [$pin_box yMin] <= $y && $y <= [$pin_box yMax]} {
        set cut [lsearch -exact $paths $entry]
    }
}
if {$cut < 0} {
    error "no single M4 segment starts on the SRAM's clock pin"
}
lassign [lindex $paths $cut] layer pin_x pin_y shapes
set outward [expr {[lindex $shapes 0 1] > $pin_x ? 1 : -1}]
set start_x [expr {$pin_x + $outward * $gap}]
lset paths $cut 1 $start_x

# ------------------------------------------------------------------
# Route with the detour
# ------------------------------------------------------------------

set top    $pin_y
set bottom [expr {[$macro_box yMin] + $dbu}]
set runs   [expr {max(2, 2 * round(double($length) / (2 * ($top - $bottom))))}]
if {($runs + 8) * $pitch > [$macro_box getDX] || $top + $step + $pitch > [$macro_box yMax]} {
    error "a serpentine of $runs runs does not fit over the macro"
}

odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
foreach entry $paths {
    lassign $entry layer x y shapes
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            $encoder addTechVia [$tech findVia [lindex $shape 1]]
        } else {
            $encoder addPoint [lindex $shape 1] [lindex $shape 2]
        }
    }
}

# Down to M2 at the cut end and under the pin into the macro, then
# the serpentine on M3, and back over the top to the pin.
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $start_x $pin_y
$encoder addTechVia [$tech findVia VIA34]
$encoder addTechVia [$tech findVia VIA23]
set x [expr {$pin_x - 4 * $outward * $pitch}]
$encoder addPoint $x $pin_y
$encoder addTechVia [$tech findVia VIA23]
for {set run 0} {$run < $runs - 1} {incr run} {
    set end [expr {$run % 2 ? $top : $bottom}]
    $encoder addPoint $x $end
    set x [expr {$x - $outward * $pitch}]
    $encoder addPoint $x $end
}
$encoder addPoint $x [expr {$top + $step}]
$encoder addPoint $pin_x [expr {$top + $step}]
$encoder addPoint $pin_x $pin_y
$encoder addTechVia [$tech findVia VIA34]
$encoder end
