# ==========================================================================
# latency.tcl : mean register clock latency of the final slice
# ==========================================================================

# The top's tree clocks the slice pins this much ahead of its own
# registers (SLICE_CLOCK_LATENCY), because the views count the slice's tree
# into every arc at its pins. It is read with the views' constraints, at
# the one corner loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SLICE_VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

lassign [::clock_arrival::measure core_clk] name pins means
set corner [lindex $::env(CORNERS) 0]
if {![dict exists $means $corner]} {
  utl::error FLW 621 "no register arrival of core_clk at corner $corner"
}
utl::info FLW 622 [format "mean register latency of core_clk at %s: %.1f ps over %d registers" \
  $corner [expr {[dict get $means $corner] * 1e12}] [dict size $pins]]
