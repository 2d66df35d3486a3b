# ==========================================================================
# check_placed.tcl : constraints, macros and supplies of a placed block
# ==========================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Faults for showing that each check can fail
# --------------------------------------------------------------------------
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
switch -- $fault {
  "" {}
  macro_overlap {
    set first [lindex $macros 0]
    set second [lindex $macros 1]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  default {
    fail "unknown fault $fault"
  }
}

# --------------------------------------------------------------------------
# SDC: every query matches something
# --------------------------------------------------------------------------
# The queries are wrapped while the SDC is read, so a pattern that matches
# nothing fails here and not only as a warning.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "read_sdc: $message"
}

foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  fail "SDC query matches nothing: $query"
}

# --------------------------------------------------------------------------
# Every endpoint constrained, every input and output delayed
# --------------------------------------------------------------------------
# OpenSTA passes no clock edge through an ICG whose enable or test enable is
# held at 1, so in shift mode the registers behind clock gates have no
# clock here. Those endpoints, and those that only such registers launch
# into, are counted and left to sign-off, which times them. Any other
# unconstrained endpoint fails.
proc clock_source {pin} {
  set inst [$pin instance]
  set clock_pin ""
  foreach candidate [get_pins -quiet -of_objects [get_cells [get_full_name $inst]]] {
    if {[get_property $candidate is_clock]} {
      set clock_pin $candidate
    }
  }
  if {$clock_pin eq ""} {
    return ""
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return $master
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
  }
  return ""
}

# An endpoint is excused when its own register, or every register that
# launches into it, is clocked through a clock gate.
proc behind_gate {pin is_port} {
  if {!$is_port && [string match ICG* [clock_source $pin]]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start direction] ne "input" || [get_cells -quiet -of_objects $start] eq ""} {
      return 0
    }
    if {![string match ICG* [clock_source $start]]} {
      return 0
    }
  }
  return 1
}

set gated 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $problem 1 end]
  if {[string match "*unconstrained endpoints*" [lindex $problem 0]]} {
    set kept {}
    foreach object $objects {
      set pin [get_pins -quiet $object]
      set is_port 0
      if {$pin eq ""} {
        set pin [get_ports -quiet $object]
        set is_port 1
      }
      if {$::env(CHECK_MODE) eq "shift" && $pin ne "" && [behind_gate $pin $is_port]} {
        incr gated
      } else {
        lappend kept $object
      }
    }
    set objects $kept
    if {[llength $objects] == 0} {
      continue
    }
  }
  set shown [lrange $objects 0 4]
  if {[llength $objects] > 5} {
    lappend shown "and [expr {[llength $objects] - 5}] more"
  }
  fail "[lindex $problem 0] [join $shown {, }]"
}
if {$gated} {
  puts "note: $gated endpoints behind clock gates held open by scan_en are left to sign-off"
}

# --------------------------------------------------------------------------
# Macros: placed, on the grid, inside the core, apart
# --------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {$orient ni $allowed} {
    fail "macro $name has orientation $orient, its master allows $allowed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Standard cells against macros and each other
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# --------------------------------------------------------------------------
# Supplies: every supply pin on its net, and the grid connected
# --------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open > 5} {
  fail "[expr {$open - 5}] more supply pins are unconnected"
}

foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
    fail "$net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_placed ($::env(CHECK_MODE)): [llength $failures] failed"
  exit 1
}
puts "check_placed ($::env(CHECK_MODE)): all passed"
