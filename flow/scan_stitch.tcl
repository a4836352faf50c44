# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set chains $::env(PALMAS_SCAN_CHAINS)
set core_chains [expr {$chains - 1}]

# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

# Driver of a net: an output pin of an instance, or an input port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Clock port that reaches a clock pin, through buffers, inverters and
# clock gates
proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Registers and ports in the logic cone before a pin, a few levels deep
proc cone_sources {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return {}
    }
    if {[string match *dbBTerm* $driver]} {
        return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    if {[info exists ::scan_clock($inst)]} {
        return [list flop $inst]
    }
    set found {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend found {*}[cone_sources $input [expr {$depth - 1}]]
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------

array unset ::scan_clock
set by_clock [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_of [$inst findITerm CLK]]
    if {![dict exists $by_clock $clock]} {
        utl::error FLW 930 "Scan flop [$inst getName] is clocked by '$clock', neither clk nor reg_clk"
    }
    set ::scan_clock($inst) $clock
    dict lappend by_clock $clock $inst
}

# A first synchronizer stage takes data from the other clock or an
# asynchronous reset pin; no chain may end on one.
set asynchronous_ports {rst_n reg_rst_n}
array unset first_stage
foreach inst [array names ::scan_clock] {
    foreach {kind source} [cone_sources [$inst findITerm D] 4] {
        if {($kind eq "port" && $source in $asynchronous_ports)
            || ($kind eq "flop" && $::scan_clock($source) ne $::scan_clock($inst))} {
            set first_stage($inst) 1
        }
    }
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# A chain covers one stripe of the die. It runs south along the west
# half of its stripe and back north along the east half, so that it
# starts and ends beside its ports on the north edge.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc snake {insts} {
    set placed [lmap inst $insts {list {*}[location $inst] $inst}]
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set up   [lsort -integer -increasing -index 1 [lrange $placed $half end]]
    return [lmap entry [concat $down $up] {lindex $entry 2}]
}

proc stripes {insts count} {
    set placed [lsort -integer -index 0 [lmap inst $insts {list {*}[location $inst] $inst}]]
    set total [llength $placed]
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last  [expr {($i + 1) * $total / $count - 1}]
        lappend groups [lmap entry [lrange $placed $first $last] {lindex $entry 2}]
    }
    return $groups
}

set orders [lmap group [stripes [dict get $by_clock clk] $core_chains] {snake $group}]
lappend orders [snake [dict get $by_clock reg_clk]]

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low; the tie cell gives way to the
# chain's last flop.
proc connect_scan_out {port net} {
    set block [ord::get_db_block]
    set tie_net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $tie_net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            utl::error FLW 931 "$port has no tie cell to replace"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            utl::error FLW 932 "$port is driven by $master, not by a tie cell"
        }
        set tie_net [[$inst findITerm A] getNet]
    }
    foreach load [$tie_net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
        }
    }
    foreach load [$tie_net getBTerms] {
        $load disconnect
        $load connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    if {![llength $order]} {
        utl::error FLW 933 "Scan chain $chain has no flops"
    }
    if {[info exists first_stage([lindex $order end])]} {
        for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
            if {![info exists first_stage([lindex $order $i])]} {
                set keep [lindex $order $i]
                set order [concat [lreplace $order $i $i] [list $keep]]
                break
            }
        }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [output_net $inst]
    }
    connect_scan_out "scan_out\[$chain\]" $net

    puts $report [format "%2d %6d %s %s" $chain [llength $order] \
                      [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

utl::report [format "Scan: %d chains, %d flops on clk, %d on reg_clk, %d first synchronizer stages" \
                 $chains [llength [dict get $by_clock clk]] [llength [dict get $by_clock reg_clk]] \
                 [array size first_stage]]
