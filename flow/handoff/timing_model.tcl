# ------------------------------------------------------------------
# timing_model.tcl
# Liberty model of the routed block at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]
handoff_require {PALMAS_PLATFORM PALMAS_DB PALMAS_CORNER PALMAS_SPEF PALMAS_SDC PALMAS_LIBERTY}
set corner $::env(PALMAS_CORNER)

# PALMAS_MODE names the mode of the SDC, func unless given.
set mode func
if {[info exists ::env(PALMAS_MODE)] && $::env(PALMAS_MODE) ne ""} {
    set mode $::env(PALMAS_MODE)
}
if {$mode ni {func shift}} {
    utl::error FLW 993 "mode $mode is neither func nor shift"
}
set mode_name [dict get {func functional shift shift} $mode]

# ------------------------------------------------------------------
# Design at the corner
# ------------------------------------------------------------------

# One corner a session, since with several loaded the fast model took
# the slow corner's clock-to-output.
foreach file [handoff_liberty_files $::env(PALMAS_PLATFORM) $corner] {
    read_liberty $file
}
read_db $::env(PALMAS_DB)
read_spef $::env(PALMAS_SPEF)

# The model is written without the SDC's driving cells, which would
# put the clock port's driver into every arc. The top adds its own.
set channel [open $::env(PALMAS_SDC) r]
set constraints [read $channel]
close $channel
set dropped [regsub -line -all {^\s*set_driving_cell\s.*\n} $constraints {} constraints]
set undriven [file rootname $::env(PALMAS_LIBERTY)]_undriven.sdc
set channel [open $undriven w]
puts -nonewline $channel $constraints
close $channel
read_sdc $undriven
file delete $undriven
set_propagated_clock [all_clocks]
utl::report "Timing model: $dropped driving cells left out"

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

set name [file tail $::env(PALMAS_LIBERTY)]
set written $::env(PALMAS_LIBERTY).written
write_timing_model -library_name [file rootname $name] -cell_name $::handoff_top $written

set channel [open $written r]
set body [read $channel]
close $channel
file delete $written
regsub -line {^/\* generated-by:.*\*/\n} $body {} body

set channel [open $::env(PALMAS_LIBERTY) w]
puts $channel "/* ------------------------------------------------------------------"
puts $channel "   $name"
puts $channel "   Timing model of $::handoff_top, $mode_name mode, $corner (generated)"
puts $channel "   ------------------------------------------------------------------"
puts $channel ""
puts $channel "   Written by make handoff (flow/handoff/timing_model.tcl) from the"
puts $channel "   routed database, its SPEF at $corner and the $mode_name SDC of the"
puts $channel "   hand-off without its driving cells. Setup and hold arcs include"
puts $channel "   the block's own on-chip variation derate; clock-to-output arcs"
puts $channel "   carry none, so the top's own derates apply to them. */"
puts -nonewline $channel $body
close $channel
utl::report "Timing model: [file normalize $::env(PALMAS_LIBERTY)]"
