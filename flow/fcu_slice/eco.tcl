# ==========================================================================
# eco.tcl : setup, slew and hold repair on the routed slice
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] figures.tcl]

if {"typ" ni $::env(CORNERS)} {
  utl::error FLW 701 "the ECO needs the typ corner for clock slew, got $::env(CORNERS)"
}

load_design 6_0_source.odb 6_0_source.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Fillers go before the parasitics are read, because removing cells later
# would leave the estimate of their nets stale.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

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
# Registers in the channels between banks sit up to 40 um from their leaf
# buffer, which the tree stage keeps outside the SRAM cluster. A buffer is
# added in front of the slow pins, at their centre but pushed out of the
# cluster, so that no clock buffer draws current between the banks.
set clock_slew_target 50.0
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

set cluster_xl [[$block getDieArea] xMax]
set cluster_yl [[$block getDieArea] yMax]
set cluster_xh 0
set cluster_yh 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cluster_xl [expr {min($cluster_xl, [$box xMin])}]
    set cluster_yl [expr {min($cluster_yl, [$box yMin])}]
    set cluster_xh [expr {max($cluster_xh, [$box xMax])}]
    set cluster_yh [expr {max($cluster_yh, [$box yMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set slow_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {[typical_slew $pin] > $clock_slew_target} {
    dict lappend slow_pins [[$iterm getNet] getName] $pin
  }
}

set index 0
dict for {net_name pins} $slow_pins {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]

  if {$x > $cluster_xl && $x < $cluster_xh && $y > $cluster_yl && $y < $cluster_yh} {
    set to_south [expr {$y - $cluster_yl}]
    set to_north [expr {$cluster_yh - $y}]
    set to_west  [expr {$x - $cluster_xl}]
    if {$to_south <= $to_north && $to_south <= $to_west} {
      set y [expr {$cluster_yl - $row_height}]
    } elseif {$to_north <= $to_west} {
      set y [expr {$cluster_yh + $row_height}]
    } else {
      set x [expr {$cluster_xl - 2 * $row_height}]
    }
  }

  insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
  utl::info FLW 702 [format "%s: %d clock pins behind eco_clkbuf_%d at (%.1f, %.1f)" \
    $net_name [llength $pins] $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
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
repair_timing_helper
report_slice_figures eco_repair

# --------------------------------------------------------------------------
# Legalization of new and resized cells
# --------------------------------------------------------------------------
# Every other cell is locked, so that the routing around it stays valid.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] ||
      [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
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
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 704 "[dict size $changed_nets] nets to route again"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------
# The router can stop with DRT-1231 on a pin of an untouched net that the
# new cells' wires now block. Those nets lose their wires too, and the
# router runs again.
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  flush stdout
  set input [open $log_file]
  set text [read $input]
  close $input
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set term_name [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 705 "[$net getName] routed again for $pin_name"
    }
  }
}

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
