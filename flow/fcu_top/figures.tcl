# ==========================================================================
# figures.tcl : slack, cell and area line of a top stage
# ==========================================================================

# One line a stage, so that stage logs compare with grep FIGURES. Cells and
# area count the top's own standard cells, without slices, taps and fill.
proc report_top_figures {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }

  set setup_wns [sta::worst_slack -max -scene slow]
  set setup_tns [sta::total_negative_slack -max -scene slow]
  set hold_wns  [sta::worst_slack -min -scene fast]
  set hold_tns  [sta::total_negative_slack -min -scene fast]

  utl::report [format "FIGURES %-12s setup_wns_slow %7.1f  setup_tns_slow %9.1f  hold_wns_fast %6.1f  hold_tns_fast %7.1f  cells %6d  area %7.1f" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $cells $area]
}
