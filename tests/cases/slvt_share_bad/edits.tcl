# ------------------------------------------------------------------
# edits.tcl
# Two cells in five swapped to SLVT
# ------------------------------------------------------------------

set db [ord::get_db]
set i 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
        continue
    }
    if {[incr i] % 5 >= 2} {
        continue
    }
    set slvt [$db findMaster ${base}SL]
    if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
    }
}
