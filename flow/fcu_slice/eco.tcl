# ==========================================================================
# eco.tcl : setup, slew and hold repair on the routed slice
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]

if {"typ" ni $::env(CORNERS)} {
  utl::error FLW 701 "the ECO needs the typ corner for clock slew, got $::env(CORNERS)"
}

load_design 6_0_source.odb 6_0_source.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Fillers go before the parasitics are read, because removing cells later
# would leave the estimate of their nets stale.
remove_fillers
source $::env(FASTROUTE_TCL)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# Every net keeps the routed database's extraction. The placement estimate
# is set first, so that nets the repair makes or changes are estimated
# from placement and not from wire load models.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_source.spef
}
set_propagated_clock [all_clocks]
report_slice_figures eco_source

# --------------------------------------------------------------------------
# State before the repair
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_fanouts [dict create]
foreach net [$block getNets] {
  dict set old_fanouts [$net getName] [llength [$net getITerms]]
}

# --------------------------------------------------------------------------
# Clock pin slew
# --------------------------------------------------------------------------
# Sign-off holds every register clock pin to 60 ps at the typical corner.
# The gated branches of the arbiters reach registers below the banks, above
# them and in the channel between banks 2 and 3 from one buffer on the
# banks' west side (up to 53 um of wire). The slow pins of a net are split
# into those groups, and each group gets a buffer at its centre, a lone pin
# one beside it; the placer moves a buffer that would sit on a bank to the
# nearest free site.
# The second pass (make slice-eco2) sets ECO_CLOCK_SLEW_TARGET close to
# the limit: in run S13 its buffer for two pins at 52.9 ps, on a branch
# whose first pass had already split it, left a pin at 63.1 ps once routed.
set clock_slew_target 50.0
if {[info exists ::env(ECO_CLOCK_SLEW_TARGET)]} {
  set clock_slew_target $::env(ECO_CLOCK_SLEW_TARGET)
}
set clock_buffer      BUFx8_ASAP7_75t_L

proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typ $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match early late} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

set cluster_yl [[$block getDieArea] yMax]
set cluster_yh 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cluster_yl [expr {min($cluster_yl, [$box yMin])}]
    set cluster_yh [expr {max($cluster_yh, [$box yMax])}]
  }
}

proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slow_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew [typical_slew $pin]
  if {$slew > $clock_slew_target} {
    lassign [pin_xy $pin] x y
    if {$y < $cluster_yl} {
      set side south
    } elseif {$y > $cluster_yh} {
      set side north
    } else {
      set side channel
    }
    dict lappend slow_pins "[[$iterm getNet] getName] $side" $pin
    utl::info FLW 707 [format "%s %.1f ps at TT" [get_full_name $pin] $slew]
  }
}

set index 0
dict for {key pins} $slow_pins {
  lassign $key net_name side
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {double($sum_x) / [llength $pins] / $dbu}]
  set y [expr {double($sum_y) / [llength $pins] / $dbu}]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
  utl::info FLW 702 [format "%s (%s): %d clock pins behind eco_clkbuf_%d at (%.1f, %.1f)" \
    $net_name $side [llength $pins] $index $x $y]
  incr index
}

# --------------------------------------------------------------------------
# Scan output drivers
# --------------------------------------------------------------------------
# The chains are stitched by the placement before the ports are placed, so
# they end inside the slice, and the port buffer that the flow adds stays
# beside the last flop: in run S12 the BUFx2 of scan_out[1] stood 154 um
# from its pin and reached it at 121 ps of slew into the top's load. The
# top wires the slices at the far ends of the spine to die ports at the
# west edge within the half-cycle budget, so each scan output's driver is
# made a BUFx12f, which drives that wire (31 ps sooner at the pin at SS
# on run S12 with the slice's own load).
set scan_out_buffer BUFx12f_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 720 "[$bterm getName] has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    utl::error FLW 721 "[$bterm getName] is driven by [$inst getName] ($master), not by a buffer"
  }
  if {$master ne $scan_out_buffer} {
    replace_cell [$inst getName] $scan_out_buffer
    utl::info FLW 722 "[$bterm getName]: [$inst getName] $master -> $scan_out_buffer"
  }
}

# --------------------------------------------------------------------------
# Port budgets against the changed tree
# --------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Slew, capacitance, setup and hold repair
# --------------------------------------------------------------------------
repair_design_helper
# With ECO_SETUP_MISSED_ONLY set (the second pass), setup is repaired only
# where it is missed: in run S11's second pass repair_timing crashed twice
# (signal 11, in UnbufferMove and then in swapMaster's global-route
# callback) on its one endpoint inside the setup margin, at +2.9 ps.
if {[info exists ::env(ECO_SETUP_MISSED_ONLY)] && $::env(ECO_SETUP_MISSED_ONLY)} {
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing_helper -setup
  } else {
    utl::info FLW 708 [format "setup met (%.1f ps at SS), setup repair skipped" \
      [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
report_slice_figures eco_repair

# --------------------------------------------------------------------------
# Legalization of new and resized cells
# --------------------------------------------------------------------------
# Every other cell is locked, so that the routing around it stays valid.
# A swap between threshold flavours keeps the footprint and the pins, so
# such a cell keeps its place and its nets their wires.
proc flavourless {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] ||
      [flavourless [dict get $old_masters $name]] ne [flavourless [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 703 "[llength $changed] cells new or resized"

# --------------------------------------------------------------------------
# Wires of changed nets
# --------------------------------------------------------------------------
set changed_nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $old_fanouts $name] ||
      [dict get $old_fanouts $name] != [llength [$net getITerms]]} {
    dict set changed_nets $name $net
  }
}
utl::info FLW 704 "[dict size $changed_nets] nets changed by the repair"

# --------------------------------------------------------------------------
# Routing of the changed nets only
# --------------------------------------------------------------------------
# A pass that changed nothing keeps the routing as it is, since the
# router stops on an empty guide list (DRT-0626).
file delete -force $::env(REPORTS_DIR)/5_route_drc_eco.rpt
if {[dict size $changed_nets] == 0 && [llength $changed] == 0} {
  set routed 0
  close [open $::env(REPORTS_DIR)/5_route_drc_eco.rpt w]
} else {
  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
  set routed [eco_route_changed $changed_nets $changed $route_args]
}
utl::info FLW 705 "$routed nets routed again"

if {![design_is_routed]} {
  utl::error FLW 706 "nets left unrouted after the ECO"
}

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
