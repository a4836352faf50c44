# ------------------------------------------------------------------
# place_repair.tcl
# Setup repair on placement parasitics before legalization
# ------------------------------------------------------------------

# Hold waits for the clock tree; the detailed placement step that
# follows legalizes what this repair adds.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
