# ------------------------------------------------------------------
# eco_settings.tcl
# laypnr repair settings for the layout ECO
# ------------------------------------------------------------------

# The copied cones come as synthesis shaped them for estimated wires,
# and the error counts' subtract and increment miss the clock on placed
# wires. laypnr's high effort lets repair write their logic anew; the
# unchanged cells are kept out of it by dont_touch.
proc palmas_eco_repair_settings {} {
    set_opt_config -effort high -keep_cones 0 -area_per_period 30
}
