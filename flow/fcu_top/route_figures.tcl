# ==========================================================================
# route_figures.tcl : slack and size after global routing
# ==========================================================================

source [file join [file dirname [info script]] figures.tcl]

report_top_figures global_route
