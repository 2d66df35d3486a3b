# ==========================================================================
# eco.tcl : timing and clock slew repair on the routed top, one corner a session
# ==========================================================================
# With two corners in one session, cfg_clk takes the slow corner's latency
# up to its divider at the fast corner too, so the flow reads hold into
# cfg_clk registers up to 145 ps off sign-off. Here each session loads one
# corner, as sign-off does:
#   ECO_STEP typ   6_0_source.odb -> 6_0_eco_typ.odb: clock pin slew at TT
#   ECO_STEP slow  6_0_eco_typ.odb -> 6_0_eco_slow.odb: setup and hold at SS
#   ECO_STEP fast  6_0_eco_slow.odb -> 6_1_fill.odb: hold at FF, then the
#                  changed nets of all steps are routed, all others held.
# The cells and nets that the steps changed are listed in eco_changed.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_route.tcl]

set step $::env(ECO_STEP)
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne $step} {
  utl::error FLW 801 "ECO step $step needs its corner alone, got $::env(CORNERS)"
}
set list_file $::env(RESULTS_DIR)/eco_changed.tcl

switch $step {
  typ {
    load_design 6_0_source.odb 6_0_source.sdc
    remove_fillers
    set ::eco_changed_insts {}
    set ::eco_changed_nets  {}
    set ::eco_moved_insts   {}
  }
  slow {
    load_design 6_0_eco_typ.odb 6_0_source.sdc
    source $list_file
  }
  fast {
    load_design 6_0_eco_slow.odb 6_0_source.sdc
    source $list_file
  }
  default {
    utl::error FLW 806 "unknown ECO step $step"
  }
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
# The extraction of a net that an earlier step changed is stale, so such
# nets are estimated from placement again.
foreach name $::eco_changed_nets {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    est::estimate_parasitic_net $net
  }
}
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
set dbu   [$block getDbUnitsPerMicron]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_fanouts [dict create]
foreach net [$block getNets] {
  dict set old_fanouts [$net getName] [llength [$net getITerms]]
}

if {$step eq "typ"} {
  # Sign-off holds every register clock pin to 60 ps at the typical
  # corner. Run T4 left one pin at 62.4 ps: g_queue[7].u_queue.sub_last[11]
  # sits 94 um west of its leaf buffer and the ten other sinks. The slow
  # pins of a leaf net get a buffer at their centre, so that the long wire
  # ends on a buffer input, whose slew is held only to the electrical limit.
  set clock_slew_target 55.0
  set clock_buffer      BUFx8_ASAP7_75t_L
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
    sta::redirect_string_begin
    report_slews $pin
    set text [sta::redirect_string_end]
    set slew 0.0
    foreach {match early late} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
      set slew [expr {max($slew, $late)}]
    }
    if {$slew > $clock_slew_target} {
      dict lappend slow_pins [[$iterm getNet] getName] $pin
      utl::info FLW 807 [format "%s %.1f ps at TT" [get_full_name $pin] $slew]
    }
  }
  # The slow pins of a net are split into groups of pins within 20 um of
  # one another, each with its own buffer: in run T14 the six slow pins of
  # one leaf lay in two groups 160 um apart, and one buffer between them
  # left them at 94 ps.
  set group_gap [expr {20.0 * $dbu}]
  proc pin_groups {pins gap} {
    set groups {}
    foreach pin $pins {
      lassign [pin_xy $pin] x y
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach other $group {
          lassign [pin_xy $other] ox oy
          if {abs($x - $ox) + abs($y - $oy) <= $gap} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend joined {*}$group
        } else {
          lappend rest $group
        }
      }
      set groups [linsert $rest end [linsert $joined end $pin]]
    }
    return $groups
  }
  set index 0
  dict for {net_name net_pins} $slow_pins {
    foreach pins [pin_groups $net_pins $group_gap] {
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
      utl::info FLW 808 [format "%s: %d clock pins behind eco_clkbuf_%d at (%.1f, %.1f)" \
        $net_name [llength $pins] $index $x $y]
      incr index
    }
  }
  utl::info FLW 809 "$index clock buffers inserted"
} elseif {$step eq "slow"} {
  # An input buffer that global placement pulled towards its logic leaves
  # the long wire from the port on the port's weak driving cell. In run T4,
  # cmd_valid's buffer sat 136 um from its port, and the port net took
  # 105 ps at SS on the path to the command clock gate (setup -43.8 ps).
  # The buffer of a failing path's input port goes next to the port. Run
  # T13 moved the buffers of paths within 40 ps of a miss as well, after
  # which the repairs that followed left setup 10.3 ps short in the flow,
  # against +4.5 ps without, so only failing paths move them.
  # Clock ports are left: their buffer is the root of the tree.
  set core_area [$block getCoreArea]
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    set port [get_ports -quiet [get_full_name [lindex $pins end]]]
    if {$port eq "" || [llength $pins] < 2 || [get_full_name $port] in $clock_sources} {
      continue
    }
    set iterm [sta::sta_to_db_pin [lindex $pins end-1]]
    set buffer [$iterm getInst]
    set bterm [$block findBTerm [get_full_name $port]]
    if {[lsearch -exact $::eco_moved_insts [$buffer getName]] >= 0 ||
        ![string match BUF* [[$buffer getMaster] getName]] ||
        [llength [[$iterm getNet] getITerms]] != 1} {
      continue
    }
    set port_box [$bterm getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    lassign [$buffer getLocation] x y
    if {abs($x - $port_x) + abs($y - $port_y) < 20 * $dbu} {
      continue
    }
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set new_x [expr {min(max($port_x, [$core_area xMin]), [$core_area xMax] - $width)}]
    set new_y [expr {min(max($port_y - $height / 2, [$core_area yMin]), [$core_area yMax] - $height)}]
    $buffer setLocation $new_x $new_y
    foreach buffer_iterm [$buffer getITerms] {
      set net [$buffer_iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
    }
    lappend ::eco_moved_insts [$buffer getName]
    utl::info FLW 810 [format "input buffer %s of %s moved from (%.1f, %.1f) to (%.1f, %.1f)" \
      [$buffer getName] [get_full_name $port] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
  }
  eco_figures slow_moved

  # The SDC holds the slices' input pins to the cells' 320 ps, which their
  # views do not carry. Run T4 reached them at up to 943 ps on the window
  # and unit configuration nets, each one buffer driving six slices.
  repair_design -slew_margin 10 -cap_margin 10
  eco_figures slow_slew

  # repair_design judges slew on wires estimated from placement, while the
  # unchanged nets carry their extraction here, on which sign-off found
  # scan_out[1] at 406 ps (230 um from its BUFx16f) and slice 2's
  # scan_in[0] at 61.8 ps against its 60 ps. A net with one load whose pin
  # is still over its limit gets a repeater midway between driver and load.
  set slew_fixed 0
  set slew_file $::env(RESULTS_DIR)/eco_slew_violators.rpt
  report_check_types -max_slew -violators > $slew_file
  set handle [open $slew_file]
  set slew_report [read $handle]
  close $handle
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set bterm [$block findBTerm $pin_name]
    set pin [get_pins -quiet $pin_name]
    if {$bterm ne "NULL"} {
      set db_net [$bterm getNet]
    } elseif {$pin ne ""} {
      set db_net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      utl::error FLW 813 "slew violator $pin_name not found"
    }
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    set bterms [$db_net getBTerms]
    if {$driver eq "" || [llength $loads] + [llength $bterms] != 1} {
      utl::warn FLW 814 "slew violator $pin_name: net [$db_net getName] has no driver or more than one load, left"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    if {[llength $loads]} {
      lassign [[[lindex $loads 0] getInst] getLocation] lx ly
    } else {
      set box [[lindex $bterms 0] getBBox]
      set lx [$box xMin]
      set ly [$box yMin]
    }
    set x [expr {double($dx + $lx) / 2 / $dbu}]
    set y [expr {double($dy + $ly) / 2 / $dbu}]
    insert_buffer -net [$db_net getName] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_slewbuf_$slew_fixed -net_name eco_slewnet_$slew_fixed
    # insert_buffer may append a number to the names it is given, so the
    # repeater is found as the new driver of the load.
    if {[llength $loads]} {
      set load_net [[lindex $loads 0] getNet]
    } else {
      set load_net [[lindex $bterms 0] getNet]
    }
    set repeater_pin [$load_net getFirstOutput]
    if {$repeater_pin eq "NULL" || [$repeater_pin getInst] eq [$driver getInst]} {
      utl::error FLW 816 "no repeater ahead of $pin_name after insert_buffer"
    }
    set repeater [$repeater_pin getInst]
    foreach iterm [$repeater getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend ::eco_changed_nets [$net getName]
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
    }
    utl::info FLW 815 [format "%s over its slew limit: repeater %s on %s at (%.1f, %.1f)" \
      $pin_name [$repeater getName] [$db_net getName] $x $y]
    incr slew_fixed
  }
  eco_figures slow_repeaters

  # Setup is repaired only where it is missed: on run T12's second pass,
  # with setup met by 6.8 ps, repair_timing crashed while rebuffering
  # inside its margin (signal 11 in GlobalRouter::getPinGridPositions).
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
  }
}
if {$step ne "typ"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 10
}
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
  if {![dict exists $old_masters $name] || [lsearch -exact $::eco_moved_insts $name] >= 0 ||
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
# A net that lost its wire in repair without changing its fanout, such as
# the net of a moved input buffer in run T13's second pass, is routed too.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $old_fanouts $name] ||
      [dict get $old_fanouts $name] != [llength [$net getITerms]] ||
      ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    lappend ::eco_changed_nets $name
  }
}
set ::eco_changed_insts [lsort -unique $::eco_changed_insts]
set ::eco_changed_nets  [lsort -unique $::eco_changed_nets]

if {$step ne "fast"} {
  set output [open $list_file w]
  puts $output "# Generated by flow/fcu_top/eco.tcl (steps up to $step): cells and nets changed"
  puts $output [list set ::eco_changed_insts $::eco_changed_insts]
  puts $output [list set ::eco_changed_nets $::eco_changed_nets]
  puts $output [list set ::eco_moved_insts $::eco_moved_insts]
  close $output
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_$step.odb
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
