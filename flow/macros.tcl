# ------------------------------------------------------------------
# macros.tcl
# SRAM columns of the eight port slots
# ------------------------------------------------------------------

source $::env(PALMAS_ROOT)/flow/slots.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [palmas_slots]
set slots [dict get $plan slots]
lassign [dict get $plan buffer_y] buffer0_y buffer1_y
set table_y [dict get $plan table_y]

# ------------------------------------------------------------------
# Plan figures
# ------------------------------------------------------------------

set channel [dict get $plan channel]
utl::report [format "Slots: channel %.3f um, east strip %.3f um, north strip %.3f um" \
                 $channel [dict get $plan east_strip] \
                 [expr {[dict get $plan die_height] - [dict get $plan top_y]}]]
if {$channel < $::env(PALMAS_MIN_CHANNEL)} {
    utl::warn FLW 902 [format "Channel of %.3f um is under %.1f um: the tables belong in a north band" \
                           $channel $::env(PALMAS_MIN_CHANNEL)]
}
if {[dict get $plan east_strip] < $::env(PALMAS_PIN_STRIP)} {
    utl::error FLW 903 "Macro columns reach the east strip"
}
if {[dict get $plan die_height] - [dict get $plan top_y] < $::env(PALMAS_PIN_STRIP)} {
    utl::error FLW 904 "Macro columns reach the north strip"
}

# ------------------------------------------------------------------
# Macros by name
# ------------------------------------------------------------------

# Bits 0 to 127 of the flit leave through the left column and bits
# 128 to 255 through the right one, above their crossbar pins. Buffer
# slices sit nearest the grant pins, tables on top. The left column
# is mirrored so that both face the channel with their pins.
set seats {
    buffer0 {left  0}
    buffer1 {left  1}
    buffer2 {right 0}
    buffer3 {right 1}
    table0  {left  2}
    table1  {right 2}
}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {u_port(\d+)[./]u_buffer[./]u_slice(\d+)[./]u_macro$} $name -> port index]} {
        set role buffer$index
    } elseif {[regexp {u_port(\d+)[./]u_route[./]u_table(\d+)[./]u_macro$} $name -> port index]} {
        set role table$index
    } else {
        utl::error FLW 905 "Macro $name belongs to no port slot"
    }
    if {$port > 7 || ![dict exists $seats $role]} {
        utl::error FLW 906 "Macro $name has no seat"
    }
    lassign [dict get $seats $role] side row
    set slot [lindex $slots $port]
    set x [dict get $slot ${side}_x]
    set y [lindex [list $buffer0_y $buffer1_y $table_y] $row]
    set orientation [expr {$side eq "left" ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 48} {
    utl::error FLW 907 "Placed $placed macros, expected 48"
}

# ------------------------------------------------------------------
# Gaps between slots
# ------------------------------------------------------------------

# The 1.5 um gaps between back-to-back columns take no cells.
set low  [expr {round($buffer0_y * $dbu)}]
set high [expr {round([dict get $plan top_y] * $dbu)}]
for {set port 0} {$port < 7} {incr port} {
    if {$port == 3} {
        continue
    }
    set west [expr {round([dict get [lindex $slots $port] end_x] * $dbu)}]
    set east [expr {round([dict get [lindex $slots [expr {$port + 1}]] left_x] * $dbu)}]
    odb::dbBlockage_create $block $west $low $east $high
}
utl::report "Macros: $placed placed in 8 slots"
