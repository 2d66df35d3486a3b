# ==========================================================================
# cts_pre.tcl : clock wire estimate and SRAM clock pins off
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Clock wires on M5
# --------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, more than any layer the
# tree is routed on. The tree is built for M5, the middle of M4 to M6.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks the
# banks well ahead of the flops around them. Their pins are taken off the
# clock net here and hung on the register tree after it is built
# (cts_post.tcl), so that banks and flops see the same latency.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 501 "[$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 502 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
