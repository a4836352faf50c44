# ------------------------------------------------------------------
# scan_swap.tcl
# Every flop swapped for its scan flop
# ------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN and DFFLQNxN SDFLxN, of the same threshold.
# Both keep QN, so the function is unchanged; SE joins scan_en now and
# SI is stitched after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swaps {}
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
        set scan_name SDF${edge}x${size}_ASAP7_75t_$vt
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            utl::error FLW 920 "No scan flop $scan_name for [$inst getName]"
        }
        lappend swaps [list $inst $scan_master]
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend left "[$inst getName] ($name)"
    }
}
if {[llength $left]} {
    utl::error FLW 922 "Registers without a scan twin: [lrange $left 0 9] ([llength $left] in all)"
}

# The scan flop has pins that the flop lacks, so the master cannot be
# swapped in place: each flop is rebuilt under its own name.
foreach swap $swaps {
    lassign $swap inst scan_master
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 921 "$name: [$scan_master getName] has no pin $pin"
        }
        $iterm connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}
utl::report "Scan: [llength $swaps] flops swapped for scan flops"
