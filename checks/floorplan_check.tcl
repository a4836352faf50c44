# ------------------------------------------------------------------
# floorplan_check.tcl
# Placed design held to the floorplan and scan plan
# ------------------------------------------------------------------

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}
proc pass {text} {
    puts "ok    $text"
}
proc give_up {text} {
    puts "FAIL  $text"
    puts "floorplan check: FAILED (could not run)"
    exit 1
}

foreach name {PALMAS_DEF PALMAS_PLATFORM PALMAS_CONFIG PALMAS_OUTLINE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    foreach path $::env($name) {
        if {![file exists $path]} {
            give_up "$name names $path, which does not exist"
        }
    }
}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

# A derivative's settings file follows release 1.0's and overrides it.
set settings {}
foreach path $::env(PALMAS_CONFIG) {
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(\S+)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}
foreach name {PALMAS_UTILIZATION PALMAS_ASPECT PALMAS_PIN_STRIP PALMAS_MIN_CHANNEL
              PALMAS_SLOT_GAP PALMAS_SPINE PALMAS_SCAN_CHAINS MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        give_up "flow settings lack $name"
    }
}
set utilization [dict get $settings PALMAS_UTILIZATION]
set aspect      [dict get $settings PALMAS_ASPECT]
set strip       [dict get $settings PALMAS_PIN_STRIP]
set min_channel [dict get $settings PALMAS_MIN_CHANNEL]
set slot_gap    [dict get $settings PALMAS_SLOT_GAP]
set spine       [dict get $settings PALMAS_SPINE]
set chains      [dict get $settings PALMAS_SCAN_CHAINS]

set outline {}
set channel [open $::env(PALMAS_OUTLINE) r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> name value]} {
        dict set outline $name $value
    }
}
close $channel
foreach name {cell_area_um2 macro_area_um2} {
    if {![dict exists $outline $name]} {
        give_up "outline record lacks $name"
    }
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

set platform $::env(PALMAS_PLATFORM)
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_def $::env(PALMAS_DEF)
} message]} {
    give_up "layout could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "the DEF holds no design"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set top_layer [dict get $settings MAX_ROUTING_LAYER]
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
if {[lindex $routing end] ne "M7" || $top_layer ne "M7"} {
    fault "routing layers end at [lindex $routing end], the flow routes up to $top_layer; both must be M7"
} else {
    pass "routing layers: [llength $routing], top M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
if {[llength $high]} {
    fault "shapes above M7 on [lsort -unique $high]"
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set core_aspect [expr {[um [$core dx]] / [um [$core dy]]}]
if {abs($core_aspect - $aspect) > 0.01 * $aspect} {
    fault [format "core aspect %.3f, plan %.2f" $core_aspect $aspect]
} else {
    pass [format "core aspect %.3f" $core_aspect]
}
# A level whose settings name a frozen core must have exactly that core.
if {[dict exists $settings PALMAS_CORE_WIDTH] != [dict exists $settings PALMAS_CORE_HEIGHT]} {
    fault "flow settings name only one side of the frozen core"
} elseif {[dict exists $settings PALMAS_CORE_WIDTH]} {
    set frozen_width  [dict get $settings PALMAS_CORE_WIDTH]
    set frozen_height [dict get $settings PALMAS_CORE_HEIGHT]
    if {abs([um [$core dx]] - $frozen_width) > 0.0005 || abs([um [$core dy]] - $frozen_height) > 0.0005} {
        fault [format "frozen core %.3f x %.3f um, the layout's is %.3f x %.3f um" \
                   $frozen_width $frozen_height [um [$core dx]] [um [$core dy]]]
    } else {
        pass [format "frozen core %.3f x %.3f um" $frozen_width $frozen_height]
    }
}
set synthesized [expr {[dict get $outline cell_area_um2] + [dict get $outline macro_area_um2]}]
set starting [expr {$synthesized / $core_area}]
if {abs($starting - $utilization) > 0.01} {
    fault [format "starting utilization %.1f%%, plan %.1f%%" [expr {100 * $starting}] [expr {100 * $utilization}]]
} else {
    pass [format "starting utilization %.1f%%" [expr {100 * $starting}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  placed utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $placed_area / $core_area}]]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# side, layer and centre of each port's first pin
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        fault "port [$bterm getName] has no pin"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    dict set pins [$bterm getName] [list $side [[$box getTechLayer] getName] [um $x] [um $y]]
}

proc expected_side {name} {
    if {[regexp {^lnk(\d)_} $name -> port]} {
        return [expr {$port < 4 ? "west" : "east"}]
    }
    if {[regexp {^(sa|xb)\d_} $name] || $name eq "clk"} {
        return south
    }
    return north
}

set wrong_side {}
set wrong_layer {}
dict for {name pin} $pins {
    lassign $pin side layer x y
    if {$side ne [expected_side $name]} {
        lappend wrong_side "$name ($side)"
    }
    set layers [expr {$side in {west east} ? {M4 M6} : {M5 M7}}]
    if {$layer ni $layers} {
        lappend wrong_layer "$name ($layer)"
    }
}
if {[llength $wrong_side]} {
    fault "[llength $wrong_side] ports on the wrong edge, such as [lrange $wrong_side 0 4]"
} else {
    pass "pin sides: [dict size $pins] ports"
}
if {[llength $wrong_layer]} {
    fault "[llength $wrong_layer] pins on the wrong layer, such as [lrange $wrong_layer 0 4]"
} else {
    pass "pin layers: M4 and M6 west and east, M5 and M7 north and south"
}

# Port groups along an edge must not interleave: each group's span
# ends before the next group's begins.
proc span {pattern axis} {
    set values {}
    dict for {name pin} $::pins {
        if {[regexp -- $pattern $name]} {
            lappend values [lindex $pin [expr {$axis eq "x" ? 2 : 3}]]
        }
    }
    if {![llength $values]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc check_order {label groups axis} {
    set last ""
    set previous ""
    foreach group $groups {
        set range [span $group $axis]
        if {$range eq ""} {
            fault "$label: no pins match $group"
            return
        }
        if {$last ne "" && [lindex $range 0] <= $last} {
            fault "$label: $group does not follow $previous"
            return
        }
        set last [lindex $range 1]
        set previous $group
    }
    pass "$label order"
}
check_order "west edge, ports 0 to 3 upward" {^lnk0_ ^lnk1_ ^lnk2_ ^lnk3_} y
check_order "east edge, ports 7 to 4 upward" {^lnk7_ ^lnk6_ ^lnk5_ ^lnk4_} y
check_order "south edge, ports 0 to 7 eastward" {^(sa|xb)0_ ^(sa|xb)1_ ^(sa|xb)2_ ^(sa|xb)3_ ^(sa|xb)4_ ^(sa|xb)5_ ^(sa|xb)6_ ^(sa|xb)7_} x
if {[dict exists $pins clk]} {
    set clk_x [lindex [dict get $pins clk] 2]
    if {abs($clk_x - $die_width / 2) > $spine + $slot_gap} {
        fault [format "clk at x = %.2f um, not at the south centre (%.2f um)" $clk_x [expr {$die_width / 2}]]
    } else {
        pass [format "clk at the south centre (x = %.2f um)" $clk_x]
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set pin_sides [lsort -unique [lmap {name pin} $pins {lindex $pin 0}]]
set columns {}
set macro_count 0
set near {}
set off_grid {}
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set name [$inst getName]
    set box [$inst getBBox]
    set margins [dict create \
        west  [um [expr {[$box xMin] - [$die xMin]}]] \
        east  [um [expr {[$die xMax] - [$box xMax]}]] \
        south [um [expr {[$box yMin] - [$die yMin]}]] \
        north [um [expr {[$die yMax] - [$box yMax]}]]]
    foreach side $pin_sides {
        if {$side ne "inside" && [dict get $margins $side] < $strip - 1e-6} {
            lappend near [format "%s %.2f um from the %s edge" $name [dict get $margins $side] $side]
        }
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend off_grid $name
    }
    if {![regexp {u_port(\d+)[./]} $name -> port]} {
        fault "macro $name belongs to no port slot"
        continue
    }
    dict lappend columns $port [list [$box xMin] [$box xMax] [$inst getOrient] $name]
}
if {$macro_count != 48} {
    fault "$macro_count macros, plan 48"
} else {
    pass "48 macros"
}
if {[llength $near]} {
    fault "macro keep-out: [lrange $near 0 4]"
} else {
    pass "macros at least $strip um from every edge with pins ([join $pin_sides {, }])"
}
if {[llength $off_grid]} {
    fault "macros off the manufacturing grid: [lrange $off_grid 0 4]"
}

# Each slot has two columns, told apart by the slot's middle: the
# western one mirrored (MY), the eastern one not (R0), each aligned,
# with the channel between them.
set wrong_orient {}
set narrow {}
set slot_edges {}
for {set port 0} {$port < 8} {incr port} {
    if {![dict exists $columns $port]} {
        fault "slot $port has no macros"
        continue
    }
    set macros [dict get $columns $port]
    set slot_west [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 0}]]
    set slot_east [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 1}]]
    set middle [expr {($slot_west + $slot_east) / 2.0}]
    set west_edges {}
    set east_edges {}
    set west_end $slot_west
    set east_start $slot_east
    foreach macro $macros {
        lassign $macro x_min x_max orient name
        if {($x_min + $x_max) / 2.0 < $middle} {
            set expected MY
            lappend west_edges $x_min
            set west_end [expr {max($west_end, $x_max)}]
        } else {
            set expected R0
            lappend east_edges $x_min
            set east_start [expr {min($east_start, $x_min)}]
        }
        if {$orient ne $expected} {
            lappend wrong_orient "$name ($orient, plan $expected)"
        }
    }
    if {[llength [lsort -unique $west_edges]] != 1 || [llength [lsort -unique $east_edges]] != 1} {
        fault "slot $port: macro columns not aligned"
    }
    set width [um [expr {$east_start - $west_end}]]
    if {$width < $min_channel - 1e-6} {
        lappend narrow [format "slot %d %.2f um" $port $width]
    }
    lappend slot_edges [list $slot_west $slot_east]
}
if {[llength $wrong_orient]} {
    fault "macro orientation: [lrange $wrong_orient 0 4]"
} else {
    pass "macro orientation: west columns MY, east columns R0"
}
if {[llength $narrow]} {
    fault "channels under $min_channel um: $narrow"
} else {
    pass "channels at least $min_channel um"
}
if {[llength $slot_edges] == 8} {
    for {set port 0} {$port < 7} {incr port} {
        set gap [um [expr {[lindex $slot_edges [expr {$port + 1}] 0] - [lindex $slot_edges $port 1]}]]
        set least [expr {$port == 3 ? $spine : $slot_gap}]
        if {$gap < $least - 1e-6} {
            fault [format "gap of %.2f um between slots %d and %d, plan %.1f um" $gap $port [expr {$port + 1}] $least]
        }
    }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# From each scan_in port the chain is followed through buffers and
# inverters, SI to QN, until it reaches a scan_out port.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# Spare flops are left out by name, since they lie on no chain; the
# island check holds them to that.
set scan_flops 0
set spares 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        incr scan_flops
    }
}
set complete 0
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fault "chain $chain splits or stops after $length flops ([llength $loads] next stages)"
            break
        }
        set next [lindex $loads 0]
        if {[string match *dbBTerm* $next]} {
            if {[$next getName] ne "scan_out\[$chain\]"} {
                fault "chain $chain ends at [$next getName]"
            } elseif {$length == 0} {
                fault "chain $chain holds no flop"
            } else {
                incr complete
                incr on_chains $length
            }
            break
        }
        incr length
        if {$length > $scan_flops} {
            fault "chain $chain loops"
            break
        }
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain stops at [$next getName], whose QN is open"
            break
        }
    }
}
if {$complete != $chains} {
    fault "$complete complete scan chains, plan $chains"
} else {
    pass "$chains scan chains from scan_in to scan_out"
}
if {$on_chains != $scan_flops} {
    fault "$on_chains of $scan_flops scan flops lie on a chain"
} else {
    pass "every one of $scan_flops scan flops on a chain"
}
if {$spares} {
    puts "info  $spares spare flops left out of the scan count"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $faults]} {
    puts "floorplan check: FAILED ([llength $faults] faults)"
    exit 1
}
puts "floorplan check: passed"
exit 0
