# ------------------------------------------------------------------
# invert.tcl
# Extra inverter inside chain 20
# ------------------------------------------------------------------

source [file join [file dirname [info script]] trace.tcl]

set block    [ord::get_db_block]
set flop     [lindex [chain_flops 20] 100]
set scan_pin [$flop findITerm SI]
set old_net  [$scan_pin getNet]
set new_net  [odb::dbNet_create $block scan_inversion_net]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_inversion]
[$inverter findITerm A] connect $old_net
[$inverter findITerm Y] connect $new_net
$scan_pin disconnect
$scan_pin connect $new_net
puts "Fault: chain 20 inverted ahead of [$flop getName]"
