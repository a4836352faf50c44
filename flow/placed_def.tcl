# ------------------------------------------------------------------
# placed_def.tcl
# Setup repair after legalization, and the placed DEF
# ------------------------------------------------------------------

# Legalization moves cells off the places that the first repair sized
# them for, so a second round runs on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_def $::env(RESULTS_DIR)/3_place.def
