# ==========================================================================
# port_buffers.tcl : input buffers of the handshake ports at their ports
# ==========================================================================
# Sourced ahead of repair_design in the placement stage (PRE_RESIZE_TCL).
#
# The spine is a long, low strip, so global placement puts an input
# port's buffer near the centre of its loads, up to 150 um from the port.
# The port's own driver then drives that wire, which took 78 ps at SS on
# cmd_valid (run T13). The ports in TOP_PORT_BUFFERS feed control logic
# in the cycle in which they arrive, with half the cycle as budget:
# cmd_valid the acceptance (cmd_ready's next value, the command valid and
# the idle status), cpl_ready the tracker's pop (head, entry valids and
# the completion clock gate's enable). Their buffer is therefore moved
# next to its port and given a strong drive, so that the port's driver
# sees a short net and the buffer drives the long one; repair_design and
# the later repairs buffer and size that net.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set strong [$db findMaster BUFx12f_ASAP7_75t_SL]
if {$strong eq "NULL"} {
  utl::error FLW 430 "no master BUFx12f_ASAP7_75t_SL"
}

set moved 0
foreach name $::env(TOP_PORT_BUFFERS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 431 "no port $name"
  }
  if {[$bterm getIoType] ne "INPUT"} {
    utl::error FLW 432 "$name is not an input port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 433 "$name drives [llength $loads] pins, not one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 434 "$name drives [[$buffer getMaster] getName], not a buffer"
  }
  set pin [$bterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [$core xMin]
  if {[$pin xMin] > ([$core xMin] + [$core xMax]) / 2} {
    set x [expr {[$core xMax] - [$strong getWidth]}]
  }
  set old [$buffer getLocation]
  $buffer swapMaster $strong
  $buffer setLocation $x [expr {$y - [$strong getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 435 [format "%s: buffer %s moved from (%.1f, %.1f) to its port (%.1f, %.1f) as %s" \
    $name [$buffer getName] \
    [expr {[lindex $old 0] / double($dbu)}] [expr {[lindex $old 1] / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$strong getName]]
  incr moved
}
if {$moved != [llength $::env(TOP_PORT_BUFFERS)]} {
  utl::error FLW 436 "moved $moved of [llength $::env(TOP_PORT_BUFFERS)] port buffers"
}
