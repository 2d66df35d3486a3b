# ==========================================================================
# cts_pre.tcl : clock wires, slice clock pins and slice ports
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Clock wires on M5
# --------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, more than any layer the
# tree is routed on. The tree is built for M5, the middle of M4 to M6.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Slice clock pins
# --------------------------------------------------------------------------
# Each slice's own tree takes about 290 ps at SS, which its views count into
# every arc. The tree builder would put the slices on its macro tree. Their
# pins are taken off the clock net here and get a branch of their own from
# the root once the top's trees are built (cts_post.tcl).
set ::slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fcu_slice"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 701 "[$inst getName] has no clock net"
  }
  lappend ::slice_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 702 "[llength $::slice_clock_pins] slice clock pins taken off the clock net"

# --------------------------------------------------------------------------
# L2 write and lookup ports straight to the slices
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_ports.tcl]
