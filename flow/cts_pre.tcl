# ------------------------------------------------------------------
# cts_pre.tcl
# Clock wire values and SRAM clock pins before the tree
# ------------------------------------------------------------------

source $::env(PALMAS_ROOT)/flow/clock_tree.tcl

# The platform prices clock wires at 51 ohm/um, more than twice what
# the M4 and M5 wires of the tree have.
palmas_clock_wire_rc

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well
# before the registers. Their pins leave the clock net now and are
# hung on the register tree once it stands.
set block [ord::get_db_block]
set ::palmas_sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 940 "[$inst getName] has an unconnected clock pin"
        }
        lappend ::palmas_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [palmas_clock_port $net]]
        $iterm disconnect
    }
}
utl::report "Clock: [llength $::palmas_sram_clock_pins] SRAM clock pins taken off the clock nets"
