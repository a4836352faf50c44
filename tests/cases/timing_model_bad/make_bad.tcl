# ------------------------------------------------------------------
# make_bad.tcl
# Timing model copy with one hold arc made optimistic
# ------------------------------------------------------------------

# tclsh make_bad.tcl MODEL COPY [PIN]. The first hold requirement of
# PIN (sa3_gnt unless given) is lowered by 25 ps in every table entry,
# so a top would read that input's hold 25 ps better than the block
# gives it.
if {$argc < 2 || $argc > 3} {
    puts stderr "usage: tclsh make_bad.tcl MODEL COPY \[PIN\]"
    exit 2
}
lassign $argv source copy pin
if {$pin eq ""} {
    set pin sa3_gnt
}
set shift_ps 25.0

set channel [open $source r]
set text [read $channel]
close $channel

# The pin's group runs to the next pin or bus.
set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
    puts stderr "$source has no pin $pin"
    exit 1
}
set end [string length $text]
if {[regexp -indices -start [expr {$start + 1}] {\n\s*(pin|bus)\s*\(} $text next]} {
    set end [lindex $next 0]
}

# The hold group runs to the pin's next timing group.
set hold [string first "timing_type : hold_rising;" $text $start]
if {$hold < 0 || $hold > $end} {
    puts stderr "$pin has no hold arc in $source"
    exit 1
}
if {[regexp -indices -start $hold {\n\s*timing\s*\(\s*\)} $text following] && [lindex $following 0] < $end} {
    set end [lindex $following 0]
}

set group [string range $text $hold [expr {$end - 1}]]
set lowered ""
set tables 0
while {[regexp -indices {values\s*\(([^)]*)\)} $group -> numbers]} {
    lassign $numbers from to
    append lowered [string range $group 0 [expr {$from - 1}]]
    set list [string range $group $from $to]
    set at 0
    foreach place [regexp -all -indices -inline {\-?[0-9]+(?:\.[0-9]+)?} $list] {
        lassign $place first last
        append lowered [string range $list $at [expr {$first - 1}]]
        append lowered [format %.2f [expr {[string range $list $first $last] - $shift_ps}]]
        set at [expr {$last + 1}]
    }
    append lowered [string range $list $at end]
    set group [string range $group [expr {$to + 1}] end]
    incr tables
}
append lowered $group
if {$tables == 0} {
    puts stderr "the hold arc of $pin has no tables"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel [string range $text 0 [expr {$hold - 1}]]$lowered[string range $text $end end]
close $channel
puts "$copy: hold of $pin lowered by $shift_ps ps in $tables tables"
