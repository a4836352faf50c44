# ------------------------------------------------------------------
# pins.tcl
# Port placement by interface and edge
# ------------------------------------------------------------------

source $::env(PALMAS_ROOT)/flow/slots.tcl

set block [ord::get_db_block]
set plan  [palmas_slots]
set ::palmas_die_width  [dict get $plan die_width]
set ::palmas_die_height [dict get $plan die_height]
set ::palmas_placed {}

# Ports sorted by name and bit, so that buses keep their order
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp -- $pattern $name]} {
            regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
            if {$bit eq ""} {
                set bit -1
            }
            lappend found [list $base $bit $name]
        }
    }
    return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

# Pins spread evenly from low to high along one edge, on two layers
# in turn; the router's track grid settles the exact places.
proc place_row {names edge low high layers} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($high - $low) / $count}]
    set i 0
    foreach name $names {
        set along [expr {$low + ($i + 0.5) * $step}]
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        switch $edge {
            west  {set location [list 0 $along]}
            east  {set location [list $::palmas_die_width $along]}
            south {set location [list $along 0]}
            north {set location [list $along $::palmas_die_height]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict set ::palmas_placed $name $edge
        incr i
    }
}

set edge_end 1.0

# ------------------------------------------------------------------
# Links, west and east
# ------------------------------------------------------------------

# Ports 0 to 3 rise from the south-west corner and ports 7 to 4 from
# the south-east corner, so that link paths nest without crossing.
set band [expr {($::palmas_die_height - 2 * $edge_end) / 4}]
foreach {edge ports} {west {0 1 2 3} east {7 6 5 4}} {
    set position 0
    foreach port $ports {
        set names [concat \
            [ports_matching "^lnk${port}_data\\\["] \
            [ports_matching "^lnk${port}_(valid|head|tail|idle)$"] \
            [ports_matching "^lnk${port}_vc\\\["] \
            [ports_matching "^lnk${port}_credit(\\\[|$)"]]
        set low [expr {$edge_end + $position * $band}]
        place_row $names $edge $low [expr {$low + $band}] {M4 M6}
        incr position
    }
}

# ------------------------------------------------------------------
# Crossbar, requests and grants, south
# ------------------------------------------------------------------

# Each port's group is centred under its slot's channel: the lower
# half of the flit, then grant, request and flit control, then the
# upper half of the flit.
set slots [dict get $plan slots]
set pitch [expr {[dict get [lindex $slots 1] channel_x] - [dict get [lindex $slots 0] channel_x]}]
for {set port 0} {$port < 8} {incr port} {
    set data [ports_matching "^xb${port}_data\\\["]
    set half [expr {[llength $data] / 2}]
    set names [concat \
        [lrange $data 0 [expr {$half - 1}]] \
        [ports_matching "^sa${port}_gnt(_vc)?(\\\[|$)"] \
        [ports_matching "^sa${port}_req"] \
        [ports_matching "^xb${port}_(valid|head|tail)$"] \
        [ports_matching "^xb${port}_vc\\\["] \
        [lrange $data $half end]]
    set centre [dict get [lindex $slots $port] channel_x]
    set low  [expr {$centre - 0.48 * $pitch}]
    set high [expr {$centre + 0.48 * $pitch}]
    place_row $names south $low $high {M5 M7}
}

# clk enters at the spine between slots 3 and 4
place_pin -pin_name clk -layer M7 -location [list [dict get $plan spine_x] 0] -force_to_die_boundary
dict set ::palmas_placed clk south

# ------------------------------------------------------------------
# Register port, resets and scan, north
# ------------------------------------------------------------------

# Chains 0 to 30 are stitched in stripes from west to east, so each
# chain's ports sit over its stripe; the register port, resets and
# chain 31 sit in the middle.
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < 31} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain < 16} {
        lappend west_chains {*}$pair
    } else {
        lappend east_chains {*}$pair
    }
}
set middle [concat \
    [ports_matching {^csr_(req|we)$}] \
    [ports_matching {^csr_addr\[}] \
    [ports_matching {^csr_wdata\[}] \
    [ports_matching {^csr_(ack|err|irq)$}] \
    [ports_matching {^csr_rdata\[}] \
    reg_clk reg_rst_n rst_n scan_en scan_mode {scan_in[31]} {scan_out[31]}]
set names [concat $west_chains $middle $east_chains]
place_row $names north $edge_end [expr {$::palmas_die_width - $edge_end}] {M5 M7}

# ------------------------------------------------------------------
# Every port placed once
# ------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
    if {![dict exists $::palmas_placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 901 "Ports without a place in pins.tcl: [lrange $missing 0 9] ([llength $missing] in all)"
}
utl::report "Pins: [dict size $::palmas_placed] ports placed"
