# ==========================================================================
# latency.tcl : clock latency of the final slice's port registers
# ==========================================================================

# The top's tree clocks the slice pins ahead of its own registers by the
# mean latency of the registers that the slice's ports talk to
# (SLICE_CLOCK_LATENCY), because the views count the slice's tree into
# every arc at its pins. It is read with the views' constraints, at the one
# corner loaded. Scan and clock ports are left out, since scan_en reaches
# every flop.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SLICE_VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
sta::worst_slack_cmd max

set corner [lindex $::env(CORNERS) 0]

# registers behind the inputs and ahead of the outputs
proc register_of {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} {
    return {}
  }
  return [get_full_name $cell]
}

set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(core_clk|scan_en|scan_in.*)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out.*$} [get_full_name $port]]} {
    lappend outputs $port
  }
}

set registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -unconstrained -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend registers {*}[register_of [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $outputs -path_delay max -unconstrained -group_path_count 100000 \
                -endpoint_path_count 1000] {
  lappend registers {*}[register_of [get_property $path startpoint]]
}
set registers [lsort -unique $registers]

set latencies {}
foreach name $registers {
  set clock_pin [sta::find_pin $name/CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    set clock_pin [sta::find_pin $name/clk]
  }
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    utl::error FLW 623 "no clock pin on port register $name"
  }
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $arrival core_clk $corner]} {
    utl::error FLW 621 "no arrival of core_clk at $name at corner $corner"
  }
  lappend latencies [expr {[dict get $arrival core_clk $corner] * 1e12}]
}
if {[llength $latencies] == 0} {
  utl::error FLW 624 "no port register found"
}

set sorted [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
lassign [::clock_arrival::measure core_clk] name pins means
utl::info FLW 622 [format "port registers of core_clk at %s: mean %.1f ps, %.1f to %.1f ps over %d registers; all registers' mean %.1f ps" \
  $corner $mean [lindex $sorted 0] [lindex $sorted end] [llength $latencies] [expr {[dict get $means $corner] * 1e12}]]
