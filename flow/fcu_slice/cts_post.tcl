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
# Clock buffers out of the SRAM cluster
# --------------------------------------------------------------------------
# The cluster draws the densest current of the slice, and the tree builder
# puts trunk and leaf buffers in the channels between the banks. They are
# moved to the nearest edge of the cluster's bounding box, outside it.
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

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst $clock_buffers {
  if {![inside_cluster $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x   [$box xMin]
  set y   [$box yMin]
  set to_south [expr {$y - $cluster_yl}]
  set to_north [expr {$cluster_yh - $y}]
  set to_west  [expr {$x - $cluster_xl}]
  if {$to_south <= $to_north && $to_south <= $to_west} {
    set y [expr {$cluster_yl - 2 * $row_height}]
  } elseif {$to_north <= $to_west} {
    set y [expr {$cluster_yh + $row_height}]
  } else {
    set x [expr {$cluster_xl - [$box dx] - 2 * $row_height}]
  }
  $inst setLocation $x $y
  incr moved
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
foreach inst $clock_buffers {
  incr still_inside [inside_cluster $inst]
}
utl::info FLW 512 "$moved clock buffers moved out of the SRAM cluster, $still_inside left inside"

# --------------------------------------------------------------------------
# SRAM clock pins onto the tree
# --------------------------------------------------------------------------
# Each bank takes the ungated net nearest its clock pin among those that
# clock the clock gates. The bank is then clocked about one gate and one
# gated branch ahead of the registers that drive it, which covers the
# macro's 50 ps hold time without delay cells. Its inputs have the setup
# time to spare.
set gate_nets {}
foreach net $ungated_nets {
  set driver ""
  set reaches_gate 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set reaches_gate 1
    }
  }
  if {$driver ne "" && $reaches_gate} {
    lappend gate_nets [list $net $driver]
  }
}
if {![llength $gate_nets]} {
  utl::error FLW 513 "no ungated net clocks a clock gate"
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set pin   [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach candidate $gate_nets {
    lassign $candidate net driver
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                        abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 514 [format "%s clk on %s, driver %.1f um away" \
    $inst_name [$best getName] [expr {double($best_distance) / $dbu}]]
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
