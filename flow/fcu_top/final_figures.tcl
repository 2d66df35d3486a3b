# ==========================================================================
# final_figures.tcl : slack of the routed top at each corner
# ==========================================================================

source [file join [file dirname [info script]] figures.tcl]

# The stock report reads the SPEF once for every corner, which leaves the
# fast corner's hold a few ps off sign-off. It is read again for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_top_figures final
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew capacitance fanout}
