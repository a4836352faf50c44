# ------------------------------------------------------------------
# edits.tcl
# Delay chain ahead of one register's clock pin
# ------------------------------------------------------------------

# Twelve delay cells between a register and its clock leaf put that
# register some 500 ps behind the tree at the slow corner.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set target ""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match *u_link_rx* [$inst getName]]} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "no link receiver register found"
}
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

# The leaf net's route ends on the register's pin, not on the chain's
# input, so it is removed; the extraction would drop the open net, and
# the check refuses a routed clock net without parasitics.
odb::dbWire_destroy [$net getWire]

lassign [$target getLocation] x y
for {set i 0} {$i < 12} {incr i} {
    set cell [odb::dbInst_create $block $master "clock_delay_$i"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_delay_net_$i"]
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net
