# ------------------------------------------------------------------
# parasitics.tcl
# Extracted parasitics of the routed layout at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]
handoff_require {PALMAS_PLATFORM PALMAS_DEF PALMAS_RULES PALMAS_SPEF}

set platform $::env(PALMAS_PLATFORM)
handoff_read_layout $platform $::env(PALMAS_DEF)

# The technology LEF gives the cuts no resistance. The platform's RC
# settings hold it in kilohms a cut, and the extraction takes ohms.
set channel [open $platform/setRC.tcl r]
set cuts 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    utl::error FLW 995 "$platform/setRC.tcl gives no cut resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PALMAS_RULES)
write_spef $::env(PALMAS_SPEF)
utl::report "Parasitics: [file normalize $::env(PALMAS_SPEF)], rules [file normalize $::env(PALMAS_RULES)], $cuts cut layers with resistance"
