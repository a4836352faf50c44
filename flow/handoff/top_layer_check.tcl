# ------------------------------------------------------------------
# top_layer_check.tcl
# No shape of the layout above M7
# ------------------------------------------------------------------

set top_level 7

proc give_up {text} {
    puts "FAIL top layer: $text"
    exit 1
}

# PALMAS_DB names a database, or else PALMAS_DEF a DEF that is read on
# the platform.
if {[info exists ::env(PALMAS_DB)] && $::env(PALMAS_DB) ne ""} {
    set layout $::env(PALMAS_DB)
    if {[catch {read_db $layout} message]} {
        give_up "$layout could not be read: $message"
    }
} else {
    foreach name {PALMAS_DEF PALMAS_PLATFORM} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            give_up "$name is not set or names no file"
        }
    }
    set layout $::env(PALMAS_DEF)
    source [file join [file dirname [info script]] kit.tcl]
    if {[catch {handoff_read_layout $::env(PALMAS_PLATFORM) $layout} message]} {
        give_up "$layout could not be read: $message"
    }
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set name  [file tail $layout]

# ------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------

set removed {}
foreach layer [$tech getLayers] {
    if {[$layer getName] in {V7 M8 V8 M9 V9 Pad} || [$layer getRoutingLevel] > $top_level} {
        lappend removed [$layer getName]
    }
}
if {[llength $removed]} {
    give_up "$name has the layers $removed in its technology"
}

# ------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------

# Highest routing level of a layer, a via counting by its upper layer
proc level {layer} {
    if {[$layer getType] eq "CUT"} {
        return [[$layer getUpperLayer] getRoutingLevel]
    }
    return [$layer getRoutingLevel]
}

array set used {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set used([[$box getTechLayer] getName]) [level [$box getTechLayer]]
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    set used([$layer getName]) [level $layer]
                }
            } else {
                set used([[$box getTechLayer] getName]) [level [$box getTechLayer]]
            }
        }
    }
}

set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
            set used([$layer getName]) [level $layer]
        }
    }
}

set highest 0
set highest_name ""
foreach layer [array names used] {
    if {$used($layer) > $highest} {
        set highest $used($layer)
        set highest_name $layer
    }
}
if {$highest > $top_level} {
    give_up "$name has shapes on $highest_name"
}
if {$highest == 0} {
    give_up "$name has no routed shape"
}
puts "PASS top layer: $name has no shape above M7 (layers in use: [lsort [array names used]])"
