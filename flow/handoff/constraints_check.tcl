# ------------------------------------------------------------------
# constraints_check.tcl
# Written constraints stand alone and time as the source
# ------------------------------------------------------------------

proc give_up {text} {
    puts "FAIL constraints: $text"
    exit 1
}

foreach name {PALMAS_PLATFORM PALMAS_DEF PALMAS_SPEF_DIR PALMAS_SDC PALMAS_SLACKS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        give_up "$name is not set or names no file"
    }
}
source [file join [file dirname [info script]] kit.tcl]
set sdc [file tail $::env(PALMAS_SDC)]

# ------------------------------------------------------------------
# Nothing from outside
# ------------------------------------------------------------------

# No file is sourced or named, and no variable or script is left. Cell
# names of the netlist may hold a dollar sign before an underscore.
set channel [open $::env(PALMAS_SDC) r]
set text [read $channel]
close $channel
set outside {}
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} {
        continue
    }
    if {[regexp {^\s*(source|if|set|proc|foreach|package)\s} $line]
        || [regexp {(^|[\s\{\[\"])/[A-Za-z]} $line]
        || [regexp {\$(::)?[A-Za-z]} $line]} {
        lappend outside "$number: [string range $line 0 79]"
    }
}
if {[llength $outside]} {
    give_up "$sdc needs what is outside it, at line [lindex $outside 0] ([llength $outside] lines)"
}
puts "ok    $sdc sources no file and names no path or variable"

# ------------------------------------------------------------------
# Same timing as the source constraints
# ------------------------------------------------------------------

if {[catch {
    handoff_read_corners $::env(PALMAS_PLATFORM) $::env(PALMAS_DEF) $::env(PALMAS_SPEF_DIR)
    read_sdc $::env(PALMAS_SDC)
} message]} {
    give_up "$sdc could not be read on the layout: $message"
}
set slacks [handoff_slacks]

set channel [open $::env(PALMAS_SLACKS) r]
set expected [split [string trim [read $channel]] "\n"]
close $channel
foreach line $slacks {
    puts "      $line"
}
if {$slacks ne $expected} {
    foreach line $expected {
        puts "      source: $line"
    }
    give_up "$sdc times the layout unlike the source constraints"
}
puts "PASS constraints: $sdc stands alone and gives the source's slack at SS, TT and FF"
