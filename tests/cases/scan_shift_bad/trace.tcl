# ------------------------------------------------------------------
# trace.tcl
# Flops of one scan chain, from scan_out back
# ------------------------------------------------------------------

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

proc chain_flops {chain} {
    set block [ord::get_db_block]
    set order {}
    set inst [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {$inst ne "NULL"} {
        lappend order $inst
        set inst [scan_driver [[$inst findITerm SI] getNet]]
    }
    if {[llength $order] < 300} {
        error "chain $chain holds [llength $order] flops"
    }
    return $order
}
