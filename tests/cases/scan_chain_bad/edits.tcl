# ------------------------------------------------------------------
# edits.tcl
# Register chain reordered to end on a synchronizer
# ------------------------------------------------------------------

# The first stage of the register-domain reset synchronizer is moved
# from its place in chain 31 to the end of it. Length, clock and
# parity stay as they were, so only the chain's end is at fault.
proc scan_driver {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set block [ord::get_db_block]
set order {}
set inst [scan_driver [[$block findBTerm "scan_out\[31\]"] getNet]]
while {$inst ne "NULL"} {
    lappend order $inst
    set inst [scan_driver [[$inst findITerm SI] getNet]]
}
set index [lsearch -glob [lmap inst $order {$inst getName}] {u_reg_reset_sync.stage1*}]
if {$index < 1} {
    error "register reset synchronizer not found inside chain 31"
}
set moved [lindex $order $index]
set next  [lindex $order [expr {$index - 1}]]
set last  [lindex $order 0]

# close the gap
set gap_net [[$moved findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $gap_net

# the path to scan_out now starts at the moved flop
set last_net [[$last findITerm QN] getNet]
set load [$block findBTerm "scan_out\[31\]"]
set net  [$load getNet]
while {$net ne $last_net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set load [[$iterm getInst] findITerm A]
        }
    }
    set net [$load getNet]
}
$load disconnect
$load connect [[$moved findITerm QN] getNet]
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $last_net
puts "Fault: chain 31 ends on [$moved getName]"
