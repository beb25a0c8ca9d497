# ==============================================================================
# report_route.tcl    Trial global route of the placed chip
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The same layers and adjustment as the route stage, so that crowding is
# seen while the floorplan can still change.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt
