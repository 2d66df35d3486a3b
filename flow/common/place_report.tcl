# ==========================================================================
# place_report.tcl : figures and worst paths of the placed block
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
package require json

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(PLACE_REPORT) w]

# --------------------------------------------------------------------------
# Cells and area
# --------------------------------------------------------------------------
set counts [dict create cells 0 flops 0 gates 0 buffers 0 taps 0 macros 0]
set areas  [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match SDF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

puts $report "$::env(DESIGN_NAME) after detailed placement (3_place.odb), ideal clocks,"
puts $report "wires estimated from placement. Written by flow/common/place_report.tcl."
puts $report ""
puts $report [format "%-28s %10d" "standard cells" [dict get $counts cells]]
puts $report [format "%-28s %10d" "  scan flops" [dict get $counts flops]]
puts $report [format "%-28s %10d" "  clock gates" [dict get $counts gates]]
puts $report [format "%-28s %10d" "  buffers" [dict get $counts buffers]]
puts $report [format "%-28s %10d" "taps and end caps" [dict get $counts taps]]
puts $report [format "%-28s %10d" "SRAM macros" [dict get $counts macros]]
puts $report [format "%-28s %10.1f" "cell area, um2" [dict get $areas cells]]
puts $report [format "%-28s %10.1f" "core area, um2" $core_area]
puts $report [format "%-28s %10.1f" "utilization, %" [expr {100.0 * $used / $core_area}]]

set chains [open $::env(REPORTS_DIR)/scan_chains.rpt]
gets $chains
while {[gets $chains line] >= 0} {
  lassign $line chain length
  puts $report [format "%-28s %10d" "scan chain $chain, flops" $length]
}
close $chains

# --------------------------------------------------------------------------
# Slack at each corner, ideal clocks
# --------------------------------------------------------------------------
proc slack_line {report label corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  puts $report [format "%-28s %10.1f   TNS %10.1f" $label $worst $total]
}
puts $report ""
slack_line $report "setup WNS at slow, ps" slow max
slack_line $report "hold WNS at fast, ps" fast min

# --------------------------------------------------------------------------
# Worst setup paths: where the time goes
# --------------------------------------------------------------------------
# Paths from scan_en are left out: it is held in both sign-off modes and
# free here only so that shift paths get hold repair.
set paths_file [file rootname $::env(PLACE_REPORT)]_paths.json
set launch [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend launch $port
  }
}
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -from $launch -format json > $paths_file
set channel [open $paths_file]
set checks [dict get [json::json2dict [read $channel]] checks]
close $channel

puts $report ""
puts $report "worst setup paths at slow, scan_en aside (ps; distance start to end)"
puts $report [format "%7s %6s %6s %6s %6s %6s %5s  %s" slack launch logic buffer wire setup depth "start -> end"]
foreach check $checks {
  set points [dict get $check source_path]
  set start  [lindex $points 0]
  set clk_q  [expr {[dict get $start arrival] * 1e12}]
  set logic 0.0
  set buffer 0.0
  set wire 0.0
  set depth 0
  set previous $start
  foreach point [lrange $points 1 end] {
    set step [expr {([dict get $point arrival] - [dict get $previous arrival]) * 1e12}]
    if {[dict get $point instance] eq [dict get $previous instance] && [dict get $point instance] ne ""} {
      if {[regexp {^(BUF|HB)} [dict get $point cell]]} {
        set buffer [expr {$buffer + $step}]
      } else {
        set logic [expr {$logic + $step}]
        incr depth
      }
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous $point
  }
  set end [lindex $points end]
  set distance [expr {(abs([dict get $end x] - [dict get $start x]) + abs([dict get $end y] - [dict get $start y])) * 1e6}]
  puts $report [format "%7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5d  %s -> %s (%.0f um)" \
    [expr {[dict get $check slack] * 1e12}] $clk_q $logic $buffer $wire \
    [expr {[dict get $check margin] * 1e12}] $depth \
    [dict get $check startpoint] [dict get $check endpoint] $distance]
}
# --------------------------------------------------------------------------
# Congestion: a trial global route, not saved
# --------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 30 -verbose
set route_log [utl::teeStringEnd]

puts $report ""
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
    puts $report [format "%-28s %10d   (%d horizontal, %d vertical)" \
      "global route overflow" $total $horizontal $vertical]
  }
  if {[regexp {Total wirelength: ([0-9.]+) um} $line -> length]} {
    puts $report [format "%-28s %10.0f" "global route wire, um" $length]
  }
}

close $report
puts [exec cat $::env(PLACE_REPORT)]
