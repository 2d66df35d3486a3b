# ==========================================================================
# cts_post.tcl : slice clocks, cfg_clk balance and repair after CTS
# ==========================================================================

source [file join [file dirname [info script]] figures.tcl]
source /opt/signoff/sdc.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register latency of a clock at the slow corner, in ps
proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

# Arrival of core_clk at each slice pin at the slow corner, in ps
proc slice_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach entry $::slice_clock_pins {
    set vertex [lindex [[sta::find_pin [lindex $entry 0]/core_clk] vertices] 0]
    lappend arrivals [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow] * 1e12}]
  }
  return $arrivals
}

proc slice_mean {} {
  set arrivals [slice_arrivals]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# --------------------------------------------------------------------------
# Clock root
# --------------------------------------------------------------------------
# The root is the net behind the clock port's buffer.
set port_net [$block findNet core_clk]
set root $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set root_driver [$root getFirstOutput]
if {$root_driver ne "NULL"} {
  set root_box [[$root_driver getInst] getBBox]
} else {
  set root_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
}

# --------------------------------------------------------------------------
# Delay buffers ahead of the divider gate
# --------------------------------------------------------------------------
# The tree builder takes the divider's clock gate for a macro and puts a
# string of delay buffers ahead of it, which clocked the AXI4-Lite
# registers 230 ps after the core_clk registers. The string is removed
# here, and the gate is hung on the tree once the slices are served.
set divider_gate [$block findInst [get_full_name [lindex [get_cells -hierarchical \
  -filter "ref_name =~ ICG*" *u_cfg_gate*] 0]]]
set gate_clock [$divider_gate findITerm CLK]
set string {}
set net [$gate_clock getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
    break
  }
  lappend string [[$driver getInst] getName]
  set net [[[$driver getInst] findITerm A] getNet]
}
# remove_buffers strips every buffer when it is given none, so each name
# must match exactly one instance.
foreach name $string {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    utl::error FLW 715 "delay buffer $name not found"
  }
  remove_buffers $cell
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Slice clock branch
# --------------------------------------------------------------------------
# The slices take their clock from a branch of their own, which leaves the
# root ahead of the top's trees. The slice pins sit evenly along both edges
# of the spine, so the branch is a binary tree of BUFx24 split at the
# median x, with each buffer at the centre of the pins it serves. The tree
# builder gave these eight pins 250 to 364 ps, with the outer slices last.
set ::slice_buffers 0
proc slice_branch {block buffer net pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set index $::slice_buffers
  incr ::slice_buffers
  set inst   [odb::dbInst_create $block $buffer clkbuf_slices_$index]
  set output [odb::dbNet_create $block clknet_slices_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  if {[llength $pins] <= 2} {
    foreach iterm $pins {
      $iterm connect $output
    }
    return
  }
  set pins  [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pins]
  set half  [expr {[llength $pins] / 2}]
  slice_branch $block $buffer $output [lrange $pins 0 [expr {$half - 1}]]
  slice_branch $block $buffer $output [lrange $pins $half end]
}

set slice_pins [lmap entry $::slice_clock_pins {[$block findInst [lindex $entry 0]] findITerm core_clk}]
slice_branch $block $buffer $root $slice_pins
set slice_driver [$block findInst clkbuf_slices_0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Register tree against the slices
# --------------------------------------------------------------------------
# The slice views count the slice's own tree, about 290 ps at SS, into
# every arc at its pins. The top's trees are delayed behind the slice
# branch, one buffer at a time, until the top registers' mean latency is
# nearest the slice pins' mean arrival plus that insertion delay.
set slice_latency $::env(SLICE_CLOCK_LATENCY)

proc top_loads {root slice_driver} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $slice_driver} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# Buffers are added one at a time, until the next would overshoot by more
# than this one fell short.
set padding 0
set miss [expr {[slice_mean] + $slice_latency - [mean_latency core_clk]}]
set step 0.0
while {$miss > $step / 2} {
  insert_buffer -net [$root getName] -load_pins [get_pins [top_loads $root $slice_driver]] \
    -buffer_cell BUFx24_ASAP7_75t_L -buffer_name clkpad_$padding \
    -location [list [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]]
  incr padding
  estimate_parasitics -placement
  set last $miss
  set miss [expr {[slice_mean] + $slice_latency - [mean_latency core_clk]}]
  set step [expr {$last - $miss}]
  utl::info FLW 714 [format "buffer %d ahead of the top trees, %.1f ps still to pad" $padding $miss]
}
utl::info FLW 712 [format "%d buffers ahead of the top trees, slice pins %.1f ps, core_clk %.1f ps, cfg_clk %.1f ps at SS" \
  $padding [slice_mean] [mean_latency core_clk] [mean_latency cfg_clk]]
foreach entry $::slice_clock_pins arrival [slice_arrivals] {
  utl::info FLW 713 [format "%s core_clk at %.1f ps" [lindex $entry 0] $arrival]
}

# --------------------------------------------------------------------------
# Divider gate on the tree
# --------------------------------------------------------------------------
# cfg_clk passes two gates and two trees to its registers. The divider's
# gate is hung on the ungated core_clk net whose arrival brings the
# cfg_clk registers' mean latency nearest that of the core_clk registers.

# Ungated nets from the root through buffers, the slice branch left out
proc ungated_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]
          && ![string match clkbuf_slices_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow] * 1e12}]
}

set gate_box [$divider_gate getBBox]
set offset   [expr {[mean_latency core_clk] - [mean_latency cfg_clk]}]
set wanted   [expr {[pin_arrival [[$gate_clock getNet] getFirstOutput]] + $offset}]
set best ""
foreach net [ungated_nets $root] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set distance [expr {double(abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])) / $dbu}]
  set cost [expr {abs([pin_arrival $driver] - $wanted) + 0.2 * $distance}]
  if {$best eq "" || $cost < $best_cost} {
    set best $net
    set best_cost $cost
  }
}
$gate_clock disconnect
$gate_clock connect $best
estimate_parasitics -placement
utl::info FLW 711 [format "%d delay buffers ahead of the divider gate removed, gate on %s, core_clk %.1f ps, cfg_clk %.1f ps at SS" \
  [llength $string] [$best getName] [mean_latency core_clk] [mean_latency cfg_clk]]

# --------------------------------------------------------------------------
# Far sinks to the nearest leaf
# --------------------------------------------------------------------------
# The tree builder can leave a few registers on a leaf far from its
# buffer. In run T14 one leaf buffer at x = 89 um served the divider's
# registers at x = 13 um and three registers of the tracker and queue 5 at
# x = 170 um: their clock pins reached 104 ps of slew at TT, and the
# tracker's head registers, on port paths, 73 ps after the port registers'
# mean arrival at SS, while other leaves of the same tree had their
# buffers within 10 um of them. A register clock pin more than
# 30 um from its leaf buffer moves to the leaf of the same tree whose
# buffer is nearest, where that is less than half as far.
set far_limit [expr {30.0 * $dbu}]
proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend leaves $tree [list $net {*}[iterm_xy $driver]]
    }
  }
}
set far_moves 0
dict for {tree entries} $leaves {
  foreach entry $entries {
    lassign $entry net dx dy
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
          || ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
      }
      lassign [iterm_xy $iterm] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best ""
      foreach other $entries {
        lassign $other other_net ox oy
        set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$best eq "" || $other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne $net && $best_distance < $distance / 2} {
        $iterm disconnect
        $iterm connect $best
        incr far_moves
        utl::info FLW 717 [format "%s/CLK from %s (%.1f um) to %s (%.1f um)" \
          [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $dbu}] \
          [$best getName] [expr {double($best_distance) / $dbu}]]
      }
    }
  }
}
estimate_parasitics -placement
utl::info FLW 718 [format "%d far clock pins moved to a nearer leaf, core_clk %.1f ps, cfg_clk %.1f ps at SS" \
  $far_moves [mean_latency core_clk] [mean_latency cfg_clk]]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

# --------------------------------------------------------------------------
# Port budgets from the built tree
# --------------------------------------------------------------------------
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only now. It is read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners in one session, cfg_clk takes the slow corner's latency
# up to the divider as its late latency at the fast corner too. Hold into
# cfg_clk registers then reads that difference worse than in sign-off, and
# the flow would repair misses that are not there. Those paths get a
# minimum delay instead, from the registers' mean latencies at the fast
# corner with the difference taken out, plus the hold uncertainty.
proc mean_fast {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means fast] * 1e12}]
}

sta::worst_slack_cmd max
set gate_driver [[$gate_clock getNet] getFirstOutput]
set gate_pin    [sta::find_pin "[[$gate_driver getInst] getName]/[[$gate_driver getMTerm] getName]"]
set gate_times  [dict get [::clock_arrival::at_vertex [lindex [$gate_pin vertices] 0] rise] core_clk]
set divider_skew [expr {([dict get $gate_times slow] - [dict get $gate_times fast]) * 1e12}]
set window [expr {max(0.0, [mean_fast cfg_clk] - $divider_skew - [mean_fast core_clk] + 8.0)}]

set_min_delay -ignore_clock_latency $window -from [get_clocks core_clk] -to [get_clocks cfg_clk]
utl::info FLW 716 [format "divider skew %.1f ps, minimum delay from core_clk to cfg_clk %.1f ps" $divider_skew $window]
report_top_figures cts_tree

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------
# Hold takes about 1,700 buffers here, past the default cap of a fifth of
# the cells (RSZ-0060).
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_top_figures cts_repair
report_clock_skew -setup
report_clock_skew -hold
