# ==========================================================================
# report_place.tcl : figures of the placed top
# ==========================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# --------------------------------------------------------------------------
# Cells and areas
# --------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set flops 0
set taps 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area_um2 [$row getBBox]]}]
}
set die_area  [area_um2 [$block getDieArea]]
set core_area [area_um2 [$block getCoreArea]]

# --------------------------------------------------------------------------
# Timing: setup at the slow corner, hold at both
# --------------------------------------------------------------------------
set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_slow [worst_slack -corner slow -min]
set hold_fast [worst_slack -corner fast -min]

# --------------------------------------------------------------------------
# Excerpt
# --------------------------------------------------------------------------
set out [open $::env(REPORT_TXT) w]
puts $out "fcu_top after placement ([file tail $::env(REPORT_ODB)])"
set views [file dirname $::env(SLICE_LEF)]
puts $out "slice views: [string map [list "[pwd]/" ""] $views]"
if {[file exists [file join $views source.txt]]} {
  set note [open [file join $views source.txt]]
  puts $out "  [string trim [read $note]]"
  close $note
}
puts $out ""
puts $out [format "%-34s %12s" "figure" "value"]
puts $out [format "%-34s %12d" "standard cells (no taps)" $cells]
puts $out [format "%-34s %12d" "scan flops" $flops]
puts $out [format "%-34s %12d" "taps and end caps" $taps]
puts $out [format "%-34s %12.1f" "cell area, um2" $cell_area]
puts $out [format "%-34s %12.1f" "spine row area, um2" $row_area]
puts $out [format "%-34s %12.1f" "spine utilization, %" [expr {100.0 * $cell_area / $row_area}]]
puts $out [format "%-34s %12.1f" "die area, um2" $die_area]
puts $out [format "%-34s %12.1f" "core utilization with slices, %" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "%-34s %12.1f" "setup WNS at SS, ps" $setup_wns]
puts $out [format "%-34s %12.1f" "setup TNS at SS, ps" $setup_tns]
puts $out [format "%-34s %12.1f" "hold WNS at SS, ps" $hold_slow]
puts $out [format "%-34s %12.1f" "hold WNS at FF, ps" $hold_fast]
puts $out ""
puts $out "Clocks are ideal before the tree, and wires are estimated from placement."

sta::redirect_string_begin
report_checks -corner slow -path_delay max -group_path_count 5 -format end
set endpoints [sta::redirect_string_end]
puts $out ""
puts $out "worst setup endpoints at SS, by clock group"
puts $out [string trimright $endpoints]
close $out

report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
write_def $::env(REPORT_DEF)
