# ------------------------------------------------------------------
# grid_track_check.tcl
# Power grid share of the M6 and M7 tracks
# ------------------------------------------------------------------

set limit_pct 30.0

proc give_up {text} {
    puts "FAIL grid track share: $text"
    exit 1
}

foreach name {PALMAS_DEF PALMAS_PLATFORM PALMAS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
if {![file exists $::env(PALMAS_DEF)]} {
    give_up "no layout at $::env(PALMAS_DEF)"
}

# The flow's track report measures the layers; this check judges it.
if {[catch {source [file join [file dirname [info script]] .. flow track_usage.tcl]} message]} {
    give_up "track report failed: $message"
}

set faults {}
set figures {}
foreach layer {M6 M7} {
    if {![info exists ::palmas_grid_share($layer)]} {
        give_up "track report has no figure for $layer"
    }
    set share $::palmas_grid_share($layer)
    lappend figures [format "%s %.1f%%" $layer $share]
    if {$share > $limit_pct} {
        lappend faults $layer
    }
}
set text "[join $figures {, }] of tracks (limit [format %.0f $limit_pct]%)"
if {[llength $faults]} {
    puts "FAIL grid track share: $text"
    exit 1
}
puts "PASS grid track share: $text"
