# ==========================================================================
# eco_padding.tcl : padding buffers taken off the head of the top's chain
# ==========================================================================
# This step ran inside the typ step of eco.tcl in run T12 (commit f37a28c)
# and is not part of the build or of CI. Since then the slice gives its L2
# outputs their own hold margin (fcu_slice.sdc), so their hold at FF no
# longer rests on moving the top's clock balance, and eco.tcl no longer
# sources this file. It expects eco.tcl's session: the routed top loaded,
# $block set and ::eco_changed_nets collecting the nets to route again.

# The tree stage puts the top's trees behind the slice branch by the
# slice view's longest clock tree path (cts_post.tcl). In run T12 that
# left the slices' L2 output pins 3.05 ps short of hold at FF
# (lkp_state_valid[3]) with the L2 input pins 70 ps clear, and neither
# port net takes a cell. With one padding buffer less the two lie near
# the middle of that window. The buffer at the head of the chain goes,
# until nine remain, so a second pass removes none.
set padding_kept 9
proc padding_buffers {block} {
  lmap inst [$block getInsts] {expr {[string match clkpad_* [$inst getName]] ? $inst : [continue]}}
}
set pads [padding_buffers $block]
while {[llength $pads] > $padding_kept} {
  set head ""
  foreach inst $pads {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]} {
      set head $inst
    }
  }
  if {$head eq ""} {
    utl::error FLW 811 "no head of the padding chain among [llength $pads] buffers"
  }
  set cell [get_cells -quiet [$head getName]]
  if {[llength $cell] != 1} {
    utl::error FLW 811 "padding buffer [$head getName] not found by name"
  }
  set name [$head getName]
  set pad_nets [list [[$head findITerm A] getNet] [[$head findITerm Y] getNet]]
  set pad_nets [lmap net $pad_nets {$net getName}]
  # remove_buffers strips every buffer when it is given none
  remove_buffers $cell
  foreach net_name $pad_nets {
    if {[$block findNet $net_name] ne "NULL"} {
      lappend ::eco_changed_nets $net_name
      est::estimate_parasitic_net [get_nets $net_name]
    }
  }
  utl::info FLW 812 "padding buffer $name removed, nets $pad_nets routed again"
  set pads [padding_buffers $block]
}
