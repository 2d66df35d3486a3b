# ==========================================================================
# eco_violations.tcl : clear the routing misses that an ECO left
# ==========================================================================
# Runs in a session of its own after the ECO's routing (eco.tcl), on its
# database with fill, and writes it back. With no miss in the ECO's
# routing report (empty where the ECO routed nothing) the database is
# left as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]

set report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
load_design 6_1_fill.odb 6_1_fill.sdc
lassign [eco_route_read_violations $report] count nets boxes
if {$count == 0} {
  # The script is sourced at the top level, where return is an error.
  utl::info FLW 913 "no routing violations in $report"
} else {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  source $::env(FASTROUTE_TCL)

  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $report -verbose 1]
  eco_route_violations $report $route_args
  if {![design_is_routed]} {
    utl::error FLW 914 "nets left unrouted after the violation rounds"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
