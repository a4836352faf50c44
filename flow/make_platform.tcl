# ------------------------------------------------------------------
# make_platform.tcl
# Seven-layer ASAP7 platform copy ending at M7
# ------------------------------------------------------------------

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh make_platform.tcl SOURCE_PLATFORM TARGET_FOLDER"
    exit 2
}
lassign $argv source_dir target_dir

set removed_layers   {V7 M8 V8 M9 V9 Pad}
set removed_vias     {VIA78 VIA89 VIA9Pad}
set removed_viarules {M8_M7 M9_M8 Pad_M9}
set top_metal_level  7

proc fail {message} {
    puts stderr "make_platform: $message"
    exit 1
}

proc read_text {path} {
    if {![file exists $path]} {
        fail "missing file $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------

if {![file isdirectory $source_dir]} {
    fail "no platform at $source_dir"
}
file delete -force $target_dir
file mkdir [file dirname $target_dir]
file copy $source_dir $target_dir

# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

# V9 and Pad only join M9 to the bump layer, so they leave with M9.
set lef_path [file join $target_dir lef asap7_tech_1x_201209.lef]
set lines [split [read_text $lef_path] "\n"]
set kept {}
set skipping ""
set found {}
foreach line $lines {
    if {$skipping ne ""} {
        if {[regexp "^\\s*END\\s+$skipping\\s*$" $line]} {
            set skipping ""
        }
        continue
    }
    if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set drop 0
        if {$kind eq "LAYER" && [lsearch -exact $::removed_layers $name] >= 0 && ![regexp {;} $line]} {
            set drop 1
        }
        if {$kind eq "VIA" && [lsearch -exact $::removed_vias $name] >= 0} {
            set drop 1
        }
        if {$kind eq "VIARULE" && [lsearch -exact $::removed_viarules $name] >= 0} {
            set drop 1
        }
        if {$drop} {
            lappend found $kind:$name
            set skipping $name
            continue
        }
    }
    lappend kept $line
}
if {$skipping ne ""} {
    fail "technology LEF: no END for $skipping"
}
foreach name $removed_layers {
    if {[lsearch -exact $found LAYER:$name] < 0} {
        fail "technology LEF: layer $name not found"
    }
}
foreach name $removed_vias {
    if {[lsearch -exact $found VIA:$name] < 0} {
        fail "technology LEF: via $name not found"
    }
}
foreach name $removed_viarules {
    if {[lsearch -exact $found VIARULE:$name] < 0} {
        fail "technology LEF: via rule $name not found"
    }
}
write_text $lef_path [join $kept "\n"]

# ------------------------------------------------------------------
# RC settings
# ------------------------------------------------------------------

set rc_path [file join $target_dir setRC.tcl]
set kept {}
set dropped 0
foreach line [split [read_text $rc_path] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(V7|V8)\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 2} {
    fail "setRC.tcl: expected via values of V7 and V8, found $dropped"
}
write_text $rc_path [join $kept "\n"]

# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------

# The rules hold one section per metal level and kind, each with
# blocks against other levels.  Levels 8, 9 and 10 (M8, M9, Pad) go,
# and so does every block that couples to them.  Sections of M7 left
# without blocks take the empty form of a top metal.
set rules_path [file join $target_dir rcx_patterns.rules]
set lines [split [read_text $rules_path] "\n"]
set header {}
set blocks {}
set current {}
set trailer {}
set in_trailer 0
foreach line $lines {
    if {$in_trailer} {
        lappend trailer $line
        continue
    }
    if {[regexp {^END DensityModel} $line]} {
        if {[llength $current]} {
            lappend blocks $current
        }
        set in_trailer 1
        lappend trailer $line
        continue
    }
    if {[regexp {^Metal } $line]} {
        if {[llength $current]} {
            lappend blocks $current
        }
        set current [list $line]
        continue
    }
    if {[llength $current]} {
        lappend current $line
    } else {
        lappend header $line
    }
}
if {!$in_trailer} {
    fail "rcx_patterns.rules: no END DensityModel line"
}
set layer_count_seen 0
set new_header {}
foreach line $header {
    if {[regexp {^LayerCount\s+10\s*$} $line]} {
        set line "LayerCount $top_metal_level"
        set layer_count_seen 1
    }
    lappend new_header $line
}
if {!$layer_count_seen} {
    fail "rcx_patterns.rules: no line 'LayerCount 10'"
}

proc coupled_level {title} {
    if {[regexp {^Metal \d+ OVER \d+ UNDER (\d+)} $title -> level]} {
        return $level
    }
    if {[regexp {^Metal \d+ (UNDER|DIAGUNDER) (\d+)} $title -> kind level]} {
        return $level
    }
    return 0
}

set kept_blocks {}
set removed_levels {}
foreach block $blocks {
    set title [string trim [lindex $block 0]]
    if {![regexp {^Metal (\d+) } $title -> level]} {
        fail "rcx_patterns.rules: cannot read '$title'"
    }
    if {$level > $top_metal_level} {
        dict set removed_levels $level 1
        continue
    }
    if {[coupled_level $title] > $top_metal_level} {
        continue
    }
    lappend kept_blocks $block
}
foreach level {8 9 10} {
    if {![dict exists $removed_levels $level]} {
        fail "rcx_patterns.rules: no sections of level $level"
    }
}

# section headers whose blocks all went
set final_blocks {}
set count [llength $kept_blocks]
for {set i 0} {$i < $count} {incr i} {
    set block [lindex $kept_blocks $i]
    set title [string trim [lindex $block 0]]
    if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$} $title -> level kind]} {
        set next [string trim [lindex [lindex $kept_blocks [expr {$i + 1}]] 0]]
        set has_children [string match "Metal $level *" $next]
        if {$has_children && [regexp {^Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$} $next]} {
            set has_children 0
        }
        if {!$has_children} {
            if {$level != $top_metal_level} {
                fail "rcx_patterns.rules: section '$title' lost all its blocks"
            }
            if {$kind eq "OVERUNDER"} {
                continue
            }
            set block [list $title "WIDTH Table 0 entries: " ""]
        }
    }
    lappend final_blocks $block
}

set output $new_header
foreach block $final_blocks {
    lappend output {*}$block
}
lappend output {*}$trailer
write_text $rules_path [join $output "\n"]

# ------------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------------

set tracks_path [file join $target_dir openRoad make_tracks.tcl]
set kept {}
set found {}
foreach line [split [read_text $tracks_path] "\n"] {
    if {[regexp {^\s*make_tracks\s+(M8|M9|Pad)\s} $line -> name]} {
        lappend found $name
        continue
    }
    lappend kept $line
}
if {[lsort $found] ne {M8 M9 Pad}} {
    fail "make_tracks.tcl: expected tracks of M8, M9 and Pad, found '$found'"
}
write_text $tracks_path [join $kept "\n"]

# ------------------------------------------------------------------
# Router, global route and grid settings
# ------------------------------------------------------------------

# These name no layer above M7 in the installed kit; they are checked
# so that a kit that does gets noticed.
set config_text [read_text [file join $target_dir config.mk]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s+\?=\s+M7\s*$} $config_text]} {
    fail "config.mk: MAX_ROUTING_LAYER is not M7"
}
set fastroute_text [read_text [file join $target_dir fastroute.tcl]]
if {![regexp {MAX_ROUTING_LAYER} $fastroute_text]} {
    fail "fastroute.tcl: layers do not follow MAX_ROUTING_LAYER"
}

# ------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------

# The KLayout technology and DRC deck stay as shipped, so the kit's
# rules still apply to the GDS.
set swept [list \
    config.mk fastroute.tcl setRC.tcl rcx_patterns.rules \
    openRoad/make_tracks.tcl openRoad/tapcell.tcl \
    {*}[glob -directory [file join $target_dir openRoad pdn] -tails *.tcl] \
    {*}[glob -directory [file join $target_dir lef] -tails *.lef]]
foreach relative $swept {
    foreach candidate [list [file join $target_dir $relative] \
                           [file join $target_dir openRoad pdn $relative] \
                           [file join $target_dir lef $relative]] {
        if {![file isfile $candidate]} {
            continue
        }
        set text [read_text $candidate]
        if {[regexp -line {^.*\m(M8|M9|V7|V8|V9|Pad)\M.*$} $text match]} {
            fail "[file tail $candidate] still names a removed layer: $match"
        }
        break
    }
}
set rules_text [read_text $rules_path]
if {[regexp {Metal (8|9|10) |UNDER (8|9|10)\s} $rules_text match]} {
    fail "rcx_patterns.rules still holds '$match'"
}

puts "make_platform: $target_dir ends at M7"
