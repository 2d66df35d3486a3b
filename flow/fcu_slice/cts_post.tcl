# ==========================================================================
# cts_post.tcl : clock buffers, SRAM clocks and timing repair after CTS
# ==========================================================================

source [file join [file dirname [info script]] figures.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Clock network from core_clk
# --------------------------------------------------------------------------
# Buffers and inverters pass the clock on, and clock gates start a gated
# branch. Only nets ahead of every gate may clock the SRAMs.
set ungated_nets {}
set clock_buffers {}
set pending [list [list [$block findNet core_clk] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net gated
  if {!$gated} {
    lappend ungated_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master]} {
      lappend clock_buffers $inst
      set next_gated $gated
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set next_gated 1
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $next_gated]
      }
    }
  }
}
utl::info FLW 511 "[llength $clock_buffers] clock buffers, [llength $ungated_nets] ungated clock nets"

# --------------------------------------------------------------------------
# Trunk buffers out of the SRAM cluster
# --------------------------------------------------------------------------
# The cluster draws the densest current of the slice, and the tree builder
# puts trunk buffers in the channels between the banks, where the centroid
# of the sinks falls. Buffers that drive other clock buffers are moved to
# the nearest edge of the cluster's bounding box, outside it. Leaf buffers
# stay beside the channel registers they drive: moved out, their wires ran
# up to 40 um and broke the clock slew limit (run S3).
set cluster_xl [$core xMax]
set cluster_yl [$core yMax]
set cluster_xh [$core xMin]
set cluster_yh [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cluster_xl [expr {min($cluster_xl, [$box xMin])}]
    set cluster_yl [expr {min($cluster_yl, [$box yMin])}]
    set cluster_xh [expr {max($cluster_xh, [$box xMax])}]
    set cluster_yh [expr {max($cluster_yh, [$box yMax])}]
  }
}

proc inside_cluster {inst} {
  upvar cluster_xl xl cluster_yl yl cluster_xh xh cluster_yh yh
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x > $xl && $x < $xh && $y > $yl && $y < $yh}]
}

proc drives_clock_buffer {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] &&
          [regexp {^(BUF|INV)x} [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set trunk_buffers {}
set leaf_inside 0
foreach inst $clock_buffers {
  if {![inside_cluster $inst]} {
    continue
  }
  if {[drives_clock_buffer $inst]} {
    lappend trunk_buffers $inst
  } else {
    incr leaf_inside
  }
}

# Moved buffers go to one of three rows or columns in turn and keep four
# free sites either side, because bunched on one rail they made the worst
# VDD drop of run S3 at the cluster's south-west corner.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set turn 0
foreach inst $trunk_buffers {
  set box [$inst getBBox]
  set x   [$box xMin]
  set y   [$box yMin]
  set step [expr {2 + $turn % 3}]
  set to_south [expr {$y - $cluster_yl}]
  set to_north [expr {$cluster_yh - $y}]
  set to_west  [expr {$x - $cluster_xl}]
  if {$to_south <= $to_north && $to_south <= $to_west} {
    set y [expr {$cluster_yl - $step * $row_height}]
  } elseif {$to_north <= $to_west} {
    set y [expr {$cluster_yh + ($step - 1) * $row_height}]
  } else {
    set x [expr {$cluster_xl - [$box getDX] - $step * $row_height}]
  }
  $inst setLocation $x $y
  incr turn
}
set padded {}
foreach inst $trunk_buffers {
  lappend padded [sta::find_instance [$inst getName]]
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 4 -right 4
}

# Legalization alone would put some buffers back between the banks, where
# the rows at the channel mouths are full. The channels are blocked for it,
# and the cells already in them are held in place meanwhile.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [inside_cluster $inst]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set blockage [odb::dbBlockage_create $block $cluster_xl $cluster_yl $cluster_xh $cluster_yh]
detailed_placement
odb::dbBlockage_destroy $blockage
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set still_inside 0
foreach inst $trunk_buffers {
  incr still_inside [inside_cluster $inst]
}
utl::info FLW 512 "[llength $trunk_buffers] trunk buffers moved out of the SRAM cluster, $still_inside left inside; $leaf_inside leaf buffers stay with their registers"

# --------------------------------------------------------------------------
# SRAM clock pins onto the tree
# --------------------------------------------------------------------------
# A bank is clocked ahead of the arbiter registers that drive its inputs,
# so that the macro's 50 ps hold time needs few delay cells. Hung on the
# register leaf nets, every bank input missed hold and repair stalled; hung
# on the nearest net that clocks the gates, bank 2 came 110 ps early and its
# BIST path missed setup (run S3). Each bank now takes the ungated net
# within reach whose arrival at SS lies nearest to the median arrival of its
# launching registers less the lead below.
set bank_lead_ps  60.0
set bank_reach_um 40.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock pins of the registers that reach a bank's inputs, through at most
# a few gates
proc launching_clock_pins {inst depth} {
  set found   {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [[$iterm getMTerm] getName] ne "clk"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set clock  [$driver findITerm CLK]
      if {$clock ne "NULL"} {
        lappend found [$clock getName]
      } elseif {$level < $depth} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [list [$input getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  return $found
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set pin   [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set launch {}
  foreach clock_pin [launching_clock_pins $inst 4] {
    lappend launch [get_property [sta::find_pin $clock_pin] arrival_max_rise]
  }
  if {![llength $launch]} {
    utl::error FLW 513 "$inst_name: no launching register found"
  }
  set target [expr {[median $launch] - $bank_lead_ps}]

  set best ""
  foreach net $ungated_nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {double(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                               abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / $dbu}]
    if {$distance > $bank_reach_um} {
      continue
    }
    set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
    set error    [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best       $net
      set best_error $error
      set best_info  [format "arrival %.1f ps, target %.1f ps, driver %.1f um away" \
                        $arrival $target $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 514 "$inst_name: no ungated clock net within $bank_reach_um um"
  }
  $iterm connect $best
  utl::info FLW 515 "$inst_name clk on [$best getName], $best_info"
}

# --------------------------------------------------------------------------
# Port budgets from the built tree
# --------------------------------------------------------------------------
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only now. It is read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slice_figures cts_tree

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slice_figures cts_repair
report_clock_skew -setup
report_clock_skew -hold
