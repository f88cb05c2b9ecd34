# CONGESTION AT PLACEMENT
# A global route of the placed design, before the clock tree, to read the
# overflow and where it lies. Nothing is saved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
