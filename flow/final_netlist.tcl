# ------------------------------------------------------------------
# final_netlist.tcl
# Simulation netlist of the final layout
# ------------------------------------------------------------------

foreach name {PALMAS_DEF PALMAS_PLATFORM PALMAS_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 980 "$name is not set"
    }
}

set platform $::env(PALMAS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PALMAS_DEF)
set block [ord::get_db_block]

# PALMAS_EDITS may name a script that lays a fault into the layout
# before the netlist is written.
if {[info exists ::env(PALMAS_EDITS)] && $::env(PALMAS_EDITS) ne ""} {
    source $::env(PALMAS_EDITS)
}

# Physical-only cells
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

# Port buffering leaves the port's old name on the buffered net, and
# the netlist writer then takes that net for the port bit and leaves
# the port's own net open. Each port's net takes the port's name.
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name} {
        continue
    }
    set inner [$block findNet $name]
    if {$inner ne "NULL"} {
        set inner_name "[string map {[ _ ] {}} $name]_buffered"
        if {[$block findNet $inner_name] ne "NULL"} {
            utl::error FLW 981 "Net $inner_name exists; $name cannot be renamed"
        }
        $inner rename $inner_name
    }
    $net rename $name
    incr renamed
}

write_verilog $::env(PALMAS_NETLIST)
utl::report "Final netlist: $renamed port nets renamed"
utl::report "Final netlist: [llength [$block getInsts]] instances, $removed physical-only cells left out"
