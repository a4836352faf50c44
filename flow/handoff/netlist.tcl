# ------------------------------------------------------------------
# netlist.tcl
# Gate netlists of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]
handoff_require {PALMAS_DB PALMAS_NETLIST PALMAS_PHYSICAL_NETLIST}

read_db $::env(PALMAS_DB)
set block [ord::get_db_block]

# Every instance, with the supply connections
write_verilog -include_pwr_gnd $::env(PALMAS_PHYSICAL_NETLIST)
set total [llength [$block getInsts]]

# Taps, fill and decap have no signal pin.
set removed 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_verilog $::env(PALMAS_NETLIST)
utl::report "Netlist: $total instances with physical cells, [expr {$total - $removed}] without"
