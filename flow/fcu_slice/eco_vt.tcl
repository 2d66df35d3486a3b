# ==========================================================================
# eco_vt.tcl : threshold swaps on the routed slice for the last misses
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] figures.tcl]

load_design 6_0_source.odb 6_0_source.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_source.spef
}

# Port delays count from the registers' mean clock arrival after routing,
# as sign-off reads them.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
report_slice_figures vt_source

# --------------------------------------------------------------------------
# Flavours
# --------------------------------------------------------------------------
# The three flavours of a cell share its footprint and pins, so a swap
# needs no placement or routing change, only a new GDS. Setup misses take
# the next faster flavour on their data path, hold misses the next slower
# one on the gate nearest the capturing register.
set db      [ord::get_db]
set faster  {_R _L _L _SL}
set slower  {_SL _L _L _R}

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

# Gates of a path's data part, capture side first. Registers, macros and
# ports are left alone.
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

# --------------------------------------------------------------------------
# Setup at SS
# --------------------------------------------------------------------------
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
              -endpoint_path_count 1 -scenes slow]
  if {![llength $ends]} {
    break
  }
  foreach path_end $ends {
    foreach inst [data_gates $path_end] {
      incr swaps [flavour_swap $inst $faster]
    }
  }
  utl::info FLW 711 "setup round $round: [llength $ends] endpoints, $swaps swaps so far"
}

# --------------------------------------------------------------------------
# Hold at SS and FF
# --------------------------------------------------------------------------
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
              -endpoint_path_count 1 -scenes {slow fast}]
  if {![llength $ends]} {
    break
  }
  foreach path_end $ends {
    foreach inst [data_gates $path_end] {
      if {[flavour_swap $inst $slower]} {
        incr swaps
        break
      }
    }
  }
  utl::info FLW 712 "hold round $round: [llength $ends] endpoints, $swaps swaps so far"
}

report_slice_figures vt_swapped
utl::info FLW 713 "$swaps flavour swaps"

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
