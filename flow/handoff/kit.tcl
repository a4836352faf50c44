# ------------------------------------------------------------------
# kit.tcl
# Platform files and layout reading for the hand-off
# ------------------------------------------------------------------

# Top module of the level; release 1.0's unless PALMAS_TOP names another
set handoff_top palmas_rtr
if {[info exists ::env(PALMAS_TOP)] && $::env(PALMAS_TOP) ne ""} {
    set handoff_top $::env(PALMAS_TOP)
}

proc handoff_require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            utl::error FLW 990 "$name is not set"
        }
    }
}

# Liberty of one corner. The releases are the platform's own: the kit
# also ships a later SIMPLE release at FF that the platform leaves out.
proc handoff_liberty_files {platform corner} {
    set lib_dir $platform/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {
            AO     211120.lib.gz
            INVBUF 220122.lib.gz
            OA     211120.lib.gz
            SEQ    220123.lib
            SIMPLE 211120.lib.gz
        } {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib
    return $files
}

proc handoff_read_layout {platform def} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_def $def
}

# Feed points of the sources file, as {net {x y} ...} in microns
proc handoff_feed_points {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set points {}
    foreach net {VDD VSS} {
        set start [string first "sources.$net " $text]
        set end   [string first "\n\]" $text $start]
        if {$start < 0 || $end < 0} {
            utl::error FLW 991 "$path has no feed points for $net"
        }
        set body [string range $text $start $end]
        foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body] {
            if {$layer ne "M7"} {
                utl::error FLW 992 "$path feeds $net on $layer, not on the M7 straps"
            }
            dict lappend points $net [list $x $y]
        }
    }
    return $points
}

# The routed layout at SS, TT and FF, each corner with its own SPEF
proc handoff_read_corners {platform def spef_dir} {
    define_corners SS TT FF
    foreach corner {SS TT FF} {
        foreach file [handoff_liberty_files $platform $corner] {
            read_liberty -corner $corner $file
        }
    }
    handoff_read_layout $platform $def
    foreach corner {SS TT FF} {
        read_spef -corner $corner $spef_dir/${::handoff_top}_$corner.spef
    }
}

# Worst slack and total negative slack of each corner, in ps
proc handoff_slacks {} {
    set lines {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        foreach side {max min} {
            lappend lines [format "%s %s worst %.3f tns %.3f" $name $side \
                               [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    return $lines
}
