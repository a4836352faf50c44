# ------------------------------------------------------------------
# equivalence_netlist.tcl
# Netlist of a layout database without its scan outputs
# ------------------------------------------------------------------

# The chains stitched after placement drive scan_out, which the RTL
# ties low; the ports go so that the functional outputs are compared.
read_db $::env(PALMAS_DB)
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 32} {
    utl::error FLW 970 "Found $removed scan outputs, expected 32"
}
write_verilog $::env(PALMAS_NETLIST)
utl::report "Equivalence netlist: $removed scan outputs removed"
