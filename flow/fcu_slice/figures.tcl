# ==========================================================================
# figures.tcl : slack, cell and utilization line of a stage
# ==========================================================================

# One line a stage, so that stage logs compare with grep FIGURES.
proc report_slice_figures {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set cells 0
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

  set setup_wns [sta::worst_slack -max -scene slow]
  set setup_tns [sta::total_negative_slack -max -scene slow]
  set hold_wns  [sta::worst_slack -min -scene fast]
  set hold_tns  [sta::total_negative_slack -min -scene fast]

  utl::report [format "FIGURES %-10s setup_wns_slow %7.1f  setup_tns_slow %9.1f  hold_wns_fast %6.1f  hold_tns_fast %7.1f  cells %6d  utilization %5.1f" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $cells $utilization]
}
