# ------------------------------------------------------------------
# edits.tcl
# Chain 10 cut short past its first 300 flops
# ------------------------------------------------------------------

# The 300th flop before scan_out[10] takes its scan input from the
# chain's start, so the flops ahead of it fall off every chain while
# chain 10 itself still runs from port to port.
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
set inst [scan_driver [[$block findBTerm "scan_out\[10\]"] getNet]]
while {$inst ne "NULL"} {
    lappend order $inst
    set inst [scan_driver [[$inst findITerm SI] getNet]]
}
if {[llength $order] < 400} {
    error "chain 10 holds [llength $order] flops, too few to cut"
}
set start_net [[[lindex $order end] findITerm SI] getNet]
set cut [[lindex $order 299] findITerm SI]
$cut disconnect
$cut connect $start_net
puts "Fault: chain 10 restarts at [[lindex $order 299] getName]"
