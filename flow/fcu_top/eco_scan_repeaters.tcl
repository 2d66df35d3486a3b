# ==========================================================================
# eco_scan_repeaters.tcl : repeaters on the long wires to the scan outputs
# ==========================================================================
# The scan chains of the slices at the far end of the spine reach their
# die ports at the west edge through a string of top buffers. In run T15
# the string from slice 7 to scan_out[17] had wires of 114 and 134 um
# between buffers, which took 89 and 112 ps at SS, where one of 69 um took
# 41 ps; flat timing missed that output by 18.8 ps while the top's own
# sign-off, through the slice's views, read +16.6 ps. No repair sees that
# miss, so the rule is one of length: every net on the way from a slice's
# scan-output pin to a scan_out port whose driver stands more than
# SCAN_REPEATER_LENGTH um from its load gets a BUFx12f halfway. The new
# cells are legalized with all others locked, their nets routed with all
# others held (eco_route.tcl), and the database written back.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_route.tcl]

load_design 6_1_fill.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set limit  [expr {$::env(SCAN_REPEATER_LENGTH) * $dbu}]
set repeater BUFx12f_ASAP7_75t_SL

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

# Nets from each scan_out port back along its string of buffers
set long_nets {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set load_xy [box_centre [$bterm getBBox]]
  set load_pin ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 830 "[$net getName] on the way to [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    lassign [box_centre [$driver getBBox]] dx dy
    lassign $load_xy lx ly
    # The string ends at a net with other loads (a top register's output
    # feeds its own logic too), at a slice pin or at a cell other than a
    # buffer.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    if {abs($dx - $lx) + abs($dy - $ly) > $limit} {
      lappend long_nets [list [$bterm getName] [$net getName] $load_pin $dx $dy $lx $ly]
    }
    if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set load_xy [box_centre [$input getBBox]]
    set load_pin "[$inst getName]/A"
    set net [$input getNet]
  }
}

set index 0
foreach entry $long_nets {
  lassign $entry port net_name load_pin dx dy lx ly
  set x [expr {double($dx + $lx) / 2 / $dbu}]
  set y [expr {double($dy + $ly) / 2 / $dbu}]
  if {$load_pin eq ""} {
    insert_buffer -buffer_cell $repeater -net $net_name -location [list $x $y] \
      -buffer_name eco_scanrep_$index -net_name eco_scannet_$index
  } else {
    insert_buffer -buffer_cell $repeater -load_pins [get_pins $load_pin] -location [list $x $y] \
      -buffer_name eco_scanrep_$index -net_name eco_scannet_$index
  }
  utl::info FLW 833 [format "%s: %s, %.1f um, repeater at (%.1f, %.1f)" $port $net_name \
    [expr {double(abs($dx - $lx) + abs($dy - $ly)) / $dbu}] $x $y]
  incr index
}
utl::info FLW 834 "$index repeaters on the way to the scan outputs"

if {$index > 0} {
  set new_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
      lappend new_insts $inst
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

  set changed [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set report $::env(REPORTS_DIR)/5_route_drc_scan.rpt
  file delete -force $report
  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $report -verbose 1]
  set routed [eco_route_changed $changed $new_insts $route_args]
  utl::info FLW 835 "$routed nets routed again"
  lassign [eco_route_read_violations $report] count nets boxes
  if {$count > 0} {
    utl::error FLW 836 "$count routing violations after the scan-output repeaters ($report)"
  }
  if {![design_is_routed]} {
    utl::error FLW 837 "nets left unrouted after the scan-output repeaters"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
