# ==========================================================================
# eco_vt.tcl : threshold swaps on the routed top, one corner a session
# ==========================================================================
# A swap between flavours keeps a cell's footprint and pins, so the routed
# database needs no new routing, only a new extraction and GDS. Each
# session loads one corner, as sign-off does, because with both loaded
# cfg_clk's latency mixes the corners:
#   ECO_STEP slow  6_0_source.odb -> 6_0_vt_slow.odb: setup and slew at SS,
#                  then hold at SS
#   ECO_STEP fast  6_0_vt_slow.odb -> 6_1_fill.odb: hold at FF

source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(ECO_STEP)
if {$::env(CORNERS) ne $step} {
  utl::error FLW 821 "ECO step $step needs its corner alone, got $::env(CORNERS)"
}
if {$step eq "slow"} {
  load_design 6_0_source.odb 6_0_source.sdc
} else {
  load_design 6_0_vt_slow.odb 6_0_source.sdc
}
read_spef $::env(RESULTS_DIR)/6_0_source.spef
# The flow's written SDC carries the minimum delay from core_clk to cfg_clk
# that stood in for the hold check with both corners loaded (cts_post.tcl).
# With one corner loaded the hold check itself is right, so it goes.
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# scan_in has no setup check in the functional mode (fcu_top.sdc, applied
# there under SIGNOFF_MODE) and 10 ns in shift.
set_false_path -setup -from [get_ports scan_in*]

proc eco_figures {tag} {
  utl::report [format "FIGURES vt_%-12s setup_wns %7.1f  setup_tns %9.1f  hold_wns %6.1f  hold_tns %7.1f" \
    $tag [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
eco_figures ${step}_before
report_checks -path_delay min -format full_clock_expanded

set db     [ord::get_db]
set faster {_R _L _L _SL}
set slower {_SL _L _L _R}

proc flavour_swap {inst steps} {
  set name [[$inst getMaster] getName]
  foreach {from to} $steps {
    if {[string match "*$from" $name]} {
      set master [$::db findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        return 1
      }
    }
  }
  return 0
}

# Gates of a path's data part, capture side first. Registers, clock gates,
# macros and ports are left alone.
proc data_gates {path_end} {
  set gates {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      break
    }
    if {[lsearch -exact $gates $inst] < 0} {
      lappend gates $inst
    }
  }
  return $gates
}

set swaps 0
if {$step eq "slow"} {
  # Setup: every gate of the failing paths one flavour faster. A margin in
  # VT_SETUP_MARGIN (ps) takes paths that meet by less than it as well.
  set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 0}]
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
                -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    foreach path_end $ends {
      foreach inst [data_gates $path_end] {
        incr swaps [flavour_swap $inst $faster]
      }
    }
    utl::info FLW 822 "setup round $round: [llength $ends] endpoints, $swaps swaps so far"
  }
  # Slew: the drivers of pins over the limit one flavour faster
  for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[string match "*VIOLATED*" $line]} {
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin ne ""} {
          lappend pins $pin
        }
      }
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend drivers [$driver getInst]
        }
      }
    }
    set drivers [lsort -unique $drivers]
    if {![llength $drivers]} {
      break
    }
    foreach inst $drivers {
      incr swaps [flavour_swap $inst $faster]
    }
    utl::info FLW 823 "slew round $round: [llength $drivers] drivers, $swaps swaps so far"
  }
}

# Hold: the gate nearest the capturing register one flavour slower
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
              -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  set before $swaps
  foreach path_end $ends {
    foreach inst [data_gates $path_end] {
      if {[flavour_swap $inst $slower]} {
        incr swaps
        break
      }
    }
  }
  utl::info FLW 824 "hold round $round: [llength $ends] endpoints, $swaps swaps so far"
  if {$swaps == $before} {
    break
  }
}

eco_figures ${step}_swapped
utl::info FLW 825 "$swaps flavour swaps at $step"

if {$step eq "slow"} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_vt_slow.odb
} else {
  orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
