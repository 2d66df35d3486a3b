# ==========================================================================
# route_post.tcl : reroute the nets of the last detailed-routing violations
# ==========================================================================
# On the top, the router's later passes spend most of their time on a few
# workers (25 minutes a pass from the fifth on, with about 60 violations
# left). Detailed routing therefore stops after DETAILED_ROUTE_END_ITERATION
# passes, and here the nets named in the remaining violations, and every
# net with metal inside a violation's box, are routed again with all other
# nets held as fixed wiring (eco_route.tcl). Up to three rounds.

source [file join [file dirname [info script]] .. common eco_route.tcl]

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# Nets and boxes of the violations in a report of the detailed router
proc drc_violations {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set nets  [dict create]
  set boxes {}
  set count 0
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      # split, not list parsing, keeps the backslashes of escaped names
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source match name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $name $net
          }
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line match xl yl xh yh]} {
      # Half a micron around the marker
      lappend boxes [list [expr {round($xl * $dbu) - 500}] [expr {round($yl * $dbu) - 500}] \
                          [expr {round($xh * $dbu) + 500}] [expr {round($yh * $dbu) + 500}]]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|bbox)} $line]} {
      close $input
      utl::error FLW 721 "unread line in $file: $line"
    }
  }
  close $input
  return [list $count $nets $boxes]
}

# The global router's layers, as route_pre.tcl sets them for global
# routing (route_pre.tcl itself also edits the netlist, so it is not read)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {![file exists $drc_report]} {
  utl::error FLW 722 "no violation report of the detailed router at $drc_report"
}
for {set round 1} {$round <= 3} {incr round} {
  lassign [drc_violations $drc_report] count nets boxes
  utl::info FLW 723 "round $round: $count violations, [dict size $nets] nets named"
  if {$count == 0} {
    break
  }
  file copy -force $drc_report $drc_report-before-$round
  lassign [eco_route_hold $nets $boxes all] held changed
  foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -verbose
  set held [eco_route_release_near $held $changed 1000]
  detailed_route -output_drc $drc_report -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  eco_route_release $held $changed
}
lassign [drc_violations $drc_report] count nets boxes
utl::info FLW 724 "$count violations left after rerouting"
