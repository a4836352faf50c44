# ------------------------------------------------------------------
# scan_chain_check.tcl
# Scan chains traced from scan_out back to scan_in
# ------------------------------------------------------------------

set chain_count 32
set reg_chain   31

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "  fault: $text"
}
proc give_up {text} {
    puts "FAIL scan chains: $text"
    exit 1
}

foreach name {PALMAS_DEF PALMAS_PLATFORM PALMAS_CHAIN_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
file delete -force $::env(PALMAS_CHAIN_TABLE)
set rtl_dir [file join [file dirname [info script]] .. rtl]
if {[info exists ::env(PALMAS_RTL)] && $::env(PALMAS_RTL) ne ""} {
    set rtl_dir $::env(PALMAS_RTL)
}

# ------------------------------------------------------------------
# Synchronizers from the RTL
# ------------------------------------------------------------------

# Every instance of the synchronizer module, by path from the top, and
# the register that samples its input. A synchronizer placed inside a
# generate block gets no block name in its path here, so it is missed
# in the layout and fails the check rather than passing unseen.
set sync_module rtr_sync
set top_module  palmas_rtr
if {[info exists ::env(PALMAS_TOP)] && $::env(PALMAS_TOP) ne ""} {
    set top_module $::env(PALMAS_TOP)
}
set module_text [dict create]
foreach file [glob -nocomplain $rtl_dir/*.sv] {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    foreach {match name body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
        dict set module_text $name $body
    }
}
if {![dict exists $module_text $top_module] || ![dict exists $module_text $sync_module]} {
    give_up "no $top_module or $sync_module module in $rtl_dir"
}
if {![regexp {(\w+)\s*<=\s*d\s*;} [dict get $module_text $sync_module] -> first_stage_reg]} {
    give_up "$sync_module has no register that samples d"
}

proc instances {module} {
    set found {}
    set pattern {(?:^|;|\mend\M|\)\s*)\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(}
    foreach {match type name} [regexp -all -inline $pattern [dict get $::module_text $module]] {
        if {[dict exists $::module_text $type]} {
            lappend found $type $name
        }
    }
    return $found
}

proc sync_paths {module prefix} {
    set paths {}
    foreach {type name} [instances $module] {
        if {$type eq $::sync_module} {
            lappend paths $prefix$name
        } else {
            lappend paths {*}[sync_paths $type $prefix$name.]
        }
    }
    return $paths
}
set synchronizers [sync_paths $top_module ""]
if {![llength $synchronizers]} {
    give_up "no $sync_module instance found under $top_module"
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

# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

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

proc is_port {object} {
    return [string match *dbBTerm* $object]
}

# instance name as written in the RTL, without the DEF's escapes
proc plain {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Buffers and inverters pass a signal on; the result is the input net
# and whether the cell inverts, or nothing for any other cell.
proc pass_through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return [list [[$inst findITerm A] getNet] 0]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return [list [[$inst findITerm A] getNet] 1]
    }
    return {}
}

# Port behind a net through buffers, inverters and (for clocks) clock
# gates: the port name and the inversions, or a reason for none
proc source_port {net through_gates} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" "open net"]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list "" "undriven net [$net getName]"]
        }
        if {[is_port $driver]} {
            return [list [$driver getName] $inversions]
        }
        set inst [$driver getInst]
        set step [pass_through $inst]
        if {[llength $step]} {
            lassign $step net inverts
            incr inversions $inverts
        } elseif {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "" "[plain $inst] ([[$inst getMaster] getName])"]
        }
    }
    return [list "" "more than 64 stages"]
}

# ------------------------------------------------------------------
# Scan flops, clocks and scan enable
# ------------------------------------------------------------------

# Spare flops are left out by name: their clock, scan enable and scan
# input are tied low and they lie on no chain. The island check holds
# them to that.
set scan_flops {}
set spares 0
set clock_faults 0
set enable_faults 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [plain $inst]]} {
        incr spares
        continue
    }
    lappend scan_flops $inst
    lassign [source_port [[$inst findITerm CLK] getNet] 1] clock reason
    if {$clock ni {clk reg_clk}} {
        if {[incr clock_faults] <= 5} {
            fault "[plain $inst] clock pin reaches no clock port: $reason"
        }
    }
    set ::flop_clock($inst) $clock
    lassign [source_port [[$inst findITerm SE] getNet] 0] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        if {[incr enable_faults] <= 5} {
            fault "[plain $inst] SE is not scan_en: [expr {$port eq {} ? $inversions : "$port, $inversions inversions"}]"
        }
    }
}
if {$clock_faults > 5} {
    fault "[expr {$clock_faults - 5}] more scan flops whose clock reaches no clock port"
}
if {$enable_faults > 5} {
    fault "[expr {$enable_faults - 5}] more scan flops whose SE is not scan_en"
}
if {![llength $scan_flops]} {
    give_up "no scan flops in the layout"
}

# A clock gate left closed in shift stops every chain through it.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    lassign [source_port [[$inst findITerm SE] getNet] 0] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        fault "clock gate [plain $inst] test enable is not scan_en"
    }
}

# ------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------

array unset first_stage
foreach path $synchronizers {
    set found 0
    foreach inst $scan_flops {
        if {[string match "$path.$first_stage_reg*" [plain $inst]]} {
            set first_stage($inst) $path
            incr found
        }
    }
    if {!$found} {
        fault "synchronizer $path has no first-stage scan flop in the layout"
    }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Each chain is followed backwards, where every net has one driver:
# from scan_out through buffers and inverters to a QN, then from that
# flop's SI, until an input port is reached.
array unset chain_of
set table {}
puts [format "%5s %6s %-7s %10s %6s  %s" chain length clock inversions parity "first and last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected_clock [expr {$chain == $reg_chain ? "reg_clk" : "clk"}]
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_out\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set order {}
    set inversions 0
    set broken ""
    while {$broken eq ""} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set broken "net [$net getName] has no driver"
            break
        }
        if {[is_port $driver]} {
            if {[$driver getName] ne "scan_in\[$chain\]"} {
                set broken "starts at [$driver getName]"
            }
            break
        }
        set inst [$driver getInst]
        set step [pass_through $inst]
        if {[llength $step]} {
            lassign $step net inverts
            incr inversions $inverts
            continue
        }
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
            set broken "passes through [plain $inst] ([[$inst getMaster] getName])"
            break
        }
        if {[string match spare_* [plain $inst]]} {
            set broken "passes through the spare flop [plain $inst]"
            break
        }
        if {[info exists chain_of($inst)]} {
            set broken "reaches [plain $inst] again, already on chain $chain_of($inst)"
            break
        }
        set chain_of($inst) $chain
        lappend order $inst
        incr inversions
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            set broken "[plain $inst] SI is open"
        }
    }
    if {$broken ne ""} {
        fault "chain $chain $broken"
        continue
    }
    if {![llength $order]} {
        fault "chain $chain holds no flop"
        continue
    }

    # order runs from scan_out back to scan_in
    set last  [lindex $order 0]
    set first [lindex $order end]
    set wrong 0
    foreach inst $order {
        if {$::flop_clock($inst) ne $expected_clock} {
            if {[incr wrong] == 1} {
                fault "chain $chain holds [plain $inst] on '$::flop_clock($inst)', not $expected_clock"
            }
        }
    }
    if {$wrong > 1} {
        fault "chain $chain holds [expr {$wrong - 1}] more flops off $expected_clock"
    }
    if {[info exists first_stage($last)]} {
        fault "chain $chain ends on [plain $last], first stage of synchronizer $first_stage($last)"
    }
    set parity [expr {$inversions % 2}]
    puts [format "%5d %6d %-7s %10d %6d  %s .. %s" $chain [llength $order] $expected_clock \
              $inversions $parity [plain $first] [plain $last]]
    lappend table [list $chain [llength $order] $expected_clock $parity]
}

set on_chains [array size chain_of]
set off_chains [expr {[llength $scan_flops] - $on_chains}]
if {$off_chains} {
    set example ""
    foreach inst $scan_flops {
        if {![info exists chain_of($inst)]} {
            set example [plain $inst]
            break
        }
    }
    fault "$off_chains of [llength $scan_flops] scan flops lie on no chain (such as $example)"
}

# ------------------------------------------------------------------
# Chain table and verdict
# ------------------------------------------------------------------

set figures [format "%d chains, %d of %d scan flops on them, %d synchronizers, %d clock gates" \
                 [llength $table] $on_chains [llength $scan_flops] [llength $synchronizers] $gates]
if {$spares} {
    append figures ", $spares spare flops left out"
}
if {[llength $faults] || [llength $table] != $chain_count} {
    puts "FAIL scan chains: [llength $faults] faults, first: [lindex $faults 0]; $figures"
    exit 1
}

set channel [open $::env(PALMAS_CHAIN_TABLE) w]
foreach row $table {
    puts $channel [format "%2d %6d %-7s %d" {*}$row]
}
close $channel
puts "PASS scan chains: $figures"
