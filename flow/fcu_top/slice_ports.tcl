# ==========================================================================
# slice_ports.tcl : L2 write and lookup ports wired to the slices
# ==========================================================================

# These ports sit on the die edge 2.16 um from their slice pins, with no
# rows between. Placement puts their port buffers in the spine, and repair
# its hold buffers there too, so the wires cross the slice twice, where M1
# to M6 are blocked. Each such port is wired straight to its slice pin
# again, and the slice's own port buffer serves it. This runs before the
# clock tree and again before global routing.
proc single_buffer {iterm} {
  set inst [$iterm getInst]
  return [expr {[regexp {^BUFx} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

set block     [ord::get_db_block]
set collapsed 0
set removed {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(l2w|lkp)_} [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set chain {}
  if {[$bterm getIoType] eq "INPUT"} {
    set net $port_net
    while {1} {
      set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $sinks] != 1 || ![single_buffer [lindex $sinks 0]]} {
        break
      }
      set buffer [[lindex $sinks 0] getInst]
      lappend chain $buffer
      set net [[$buffer findITerm Y] getNet]
    }
    set ends [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  } else {
    set net $port_net
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      lappend chain $buffer
      set net [[$buffer findITerm A] getNet]
    }
    set ends [expr {[$net getFirstOutput] eq "NULL" ? {} : [list [$net getFirstOutput]]}]
  }
  if {![llength $chain] || ![llength $ends]} {
    continue
  }
  set on_slices 1
  foreach iterm $ends {
    if {[[[$iterm getInst] getMaster] getName] ne "fcu_slice"} {
      set on_slices 0
    }
  }
  if {!$on_slices} {
    utl::warn FLW 703 "[$bterm getName] reaches more than slice pins, left buffered"
    continue
  }
  foreach iterm $ends {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach buffer $chain {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && $net ne $port_net && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    lappend removed [$buffer getName]
    odb::dbInst_destroy $buffer
  }
  incr collapsed
}
utl::info FLW 704 "$collapsed L2 write and lookup ports wired straight to their slice pins, [llength $removed] buffers removed"

# Repair must not buffer them again, since its buffers land in the spine.
set port_nets [lmap bterm [$block getBTerms] {
  expr {[regexp {^(l2w|lkp)_} [$bterm getName]] ? [$bterm getNet] : [continue]}
}]
foreach net $port_nets {
  $net setDoNotTouch 1
}
utl::info FLW 705 "[llength $port_nets] L2 write and lookup port nets kept from repair"
