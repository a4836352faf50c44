# ------------------------------------------------------------------
# constraints.tcl
# Constraints of one mode as they apply after the tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]
handoff_require {PALMAS_PLATFORM PALMAS_DEF PALMAS_SPEF_DIR PALMAS_MODE PALMAS_SDC PALMAS_OUTPUT PALMAS_SLACKS}

handoff_read_corners $::env(PALMAS_PLATFORM) $::env(PALMAS_DEF) $::env(PALMAS_SPEF_DIR)

# Port budgets follow the tree, so each is written against the
# register clock pin nearest the mean arrival over the three corners.
# scan_en is held at 0 as in sign-off, not left free as in the flow.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PALMAS_SDC)

set written $::env(PALMAS_OUTPUT).written
write_sdc -no_timestamp $written
set channel [open $written r]
set body [read $channel]
close $channel
file delete $written

set name [file tail $::env(PALMAS_OUTPUT)]
set mode $::env(PALMAS_MODE)
set channel [open $::env(PALMAS_OUTPUT) w]
puts $channel "# ------------------------------------------------------------------"
puts $channel "# $name"
puts $channel "# Mode $mode constraints after the clock tree (generated)"
puts $channel "# ------------------------------------------------------------------"
puts $channel ""
puts $channel "# Written by make handoff (flow/handoff/constraints.tcl) from"
puts $channel "# $::env(PALMAS_SDC) on the routed layout, in ps and fF. Port"
puts $channel "# delays count from the clock arrival at their reference pins."
puts $channel ""
puts -nonewline $channel $body
close $channel

set channel [open $::env(PALMAS_SLACKS) w]
puts $channel [join [handoff_slacks] "\n"]
close $channel
utl::report "Constraints: [file normalize $::env(PALMAS_OUTPUT)]"
