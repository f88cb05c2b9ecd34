# GLOBAL ROUTE AGAIN AFTER THE REPAIRS
# The repairs at global route add and resize cells and reroute only their
# own nets, which left 40 to 100 tracks over the adjusted capacity at the
# spine's cut. All nets are routed again, so that detailed routing starts
# from guides without overflow.
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
