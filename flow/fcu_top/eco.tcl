# ==========================================================================
# eco.tcl : timing repair on the routed top, one corner a session
# ==========================================================================
# With both corners in one session, cfg_clk takes the slow corner's latency
# up to its divider at the fast corner too, so the flow reads hold into
# cfg_clk registers up to 145 ps off sign-off. Here each session loads one
# corner, as sign-off does:
#   ECO_STEP slow  6_0_source.odb -> 6_0_eco_slow.odb: setup and hold at SS
#   ECO_STEP fast  6_0_eco_slow.odb -> 6_1_fill.odb: hold at FF, then the
#                  changed nets of both steps are routed, all others held.
# The cells and nets that a step changed are listed in eco_changed.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_route.tcl]

set step $::env(ECO_STEP)
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne $step} {
  utl::error FLW 801 "ECO step $step needs its corner alone, got $::env(CORNERS)"
}
set list_file $::env(RESULTS_DIR)/eco_changed.tcl

if {$step eq "slow"} {
  load_design 6_0_source.odb 6_0_source.sdc
  remove_fillers
  set ::eco_changed_insts {}
  set ::eco_changed_nets  {}
} else {
  load_design 6_0_eco_slow.odb 6_0_source.sdc
  source $list_file
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------
# Unchanged nets keep the routed database's extraction, the others are
# estimated from placement.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_0_source.spef
# The flow's written SDC carries the minimum delay from core_clk to cfg_clk
# that stood in for the hold check with both corners loaded (cts_post.tcl).
# With one corner loaded the hold check itself is right, so it goes.
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The flow's SDC leaves scan_en free, so that shift and functional hold are
# both repaired. scan_in has no setup check in the functional mode, where
# scan_en is low, and 10 ns in shift: its setup is not repaired here, as
# sign-off times it in neither mode against core_clk.
set_false_path -setup -from [get_ports scan_in*]

proc eco_figures {tag} {
  utl::report [format "FIGURES eco_%-10s setup_wns %7.1f  setup_tns %9.1f  hold_wns %6.1f  hold_tns %7.1f" \
    $tag [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
eco_figures ${step}_before
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_fanouts [dict create]
foreach net [$block getNets] {
  dict set old_fanouts [$net getName] [llength [$net getITerms]]
}

if {$step eq "slow"} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 10
eco_figures ${step}_repaired

# --------------------------------------------------------------------------
# Legalization of new and resized cells
# --------------------------------------------------------------------------
# A swap between threshold flavours keeps the footprint and the pins.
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
utl::info FLW 802 "[llength $changed] cells new or resized at $step"

foreach inst $changed {
  lappend ::eco_changed_insts [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::eco_changed_nets [$net getName]
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $old_fanouts $name] ||
      [dict get $old_fanouts $name] != [llength [$net getITerms]])} {
    lappend ::eco_changed_nets $name
  }
}
set ::eco_changed_insts [lsort -unique $::eco_changed_insts]
set ::eco_changed_nets  [lsort -unique $::eco_changed_nets]

if {$step eq "slow"} {
  set output [open $list_file w]
  puts $output "# Generated by flow/fcu_top/eco.tcl (step slow): cells and nets it changed"
  puts $output [list set ::eco_changed_insts $::eco_changed_insts]
  puts $output [list set ::eco_changed_nets $::eco_changed_nets]
  close $output
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_slow.odb
  exit
}

# --------------------------------------------------------------------------
# Routing of the changed nets of both steps
# --------------------------------------------------------------------------
set changed_nets [dict create]
foreach name $::eco_changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
set new_insts {}
foreach name $::eco_changed_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_insts $inst
  }
}
utl::info FLW 803 "[llength $new_insts] cells and [dict size $changed_nets] nets changed in both steps"

set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
set routed [eco_route_changed $changed_nets $new_insts $route_args]
utl::info FLW 804 "$routed nets routed again"

if {![design_is_routed]} {
  utl::error FLW 805 "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
