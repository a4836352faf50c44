# ------------------------------------------------------------------
# slvt_share_check.tcl
# Share of SLVT cells among the placed instances
# ------------------------------------------------------------------

# Instances are the standard cells of the logic and the clock tree;
# macros, taps, fill and decap are not counted.
set limit_pct 28.0

proc give_up {text} {
    puts "FAIL SLVT share: $text"
    exit 1
}

foreach name {PALMAS_DEF PALMAS_PLATFORM} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        give_up "$name is not set or names no file"
    }
}
set platform $::env(PALMAS_PLATFORM)
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_def $::env(PALMAS_DEF)
} message]} {
    give_up "layout could not be read: $message"
}

# ------------------------------------------------------------------
# Count by threshold voltage
# ------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    dict incr counts $vt
}
if {[llength $unknown]} {
    give_up "cells of no known threshold: [lrange [lsort -unique $unknown] 0 4]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    give_up "no standard cells in the layout"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set figures [format "%.1f%% of %d instances (limit %.0f%%; RVT %d, LVT %d, SLVT %d)" \
                 $share $total $limit_pct [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
if {$share > $limit_pct} {
    puts "FAIL SLVT share: $figures"
    exit 1
}
puts "PASS SLVT share: $figures"
