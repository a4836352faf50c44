# ------------------------------------------------------------------
# route_eco_rerun.tcl
# Route ECO alone, on the routed database it saved
# ------------------------------------------------------------------

# The flow runs this script with the settings of its detailed-route
# step. It starts where detailed routing hands over to the ECO hook,
# so a change of the hook needs no new detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_before_eco.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# The hook's incremental global route starts from the saved guides.
if {![grt::have_routes]} {
    utl::error FLW 962 "Route ECO: no global routes in 5_2_route_before_eco.odb"
}

source $::env(POST_DETAIL_ROUTE_TCL)

# ------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    utl::error FLW 963 "Route ECO: unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
