# ==========================================================================
# pdn.tcl : top power grid, spine rails to M9
# ==========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Keep-out shadows
# --------------------------------------------------------------------------
# Each slice blocks M7 to M9 over its sensor keep-out. Where the keep-out
# meets the slice edge and only a margin lies beyond, the margin is blocked
# too, because straps cut off there by the keep-out would have no via to
# any other strap.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcu_slice"} {
    lappend slice_boxes [list $inst [$inst getBBox]]
  }
}

proc overlaps_slice {slice_boxes xl yl xh yh} {
  foreach item $slice_boxes {
    set box [lindex $item 1]
    if {$xl < [$box xMax] && $xh > [$box xMin] && $yl < [$box yMax] && $yh > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set shadows 0
foreach item $slice_boxes {
  lassign $item inst slice_box
  set master [$inst getMaster]
  set orient [$inst getOrient]
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M9"} {
      continue
    }
    # Master coordinates to die coordinates for the row orientations
    set xl [expr {[$slice_box xMin] + [$obstruction xMin]}]
    set xh [expr {[$slice_box xMin] + [$obstruction xMax]}]
    if {$orient in {R0 MY}} {
      set yl [expr {[$slice_box yMin] + [$obstruction yMin]}]
      set yh [expr {[$slice_box yMin] + [$obstruction yMax]}]
    } else {
      set yl [expr {[$slice_box yMax] - [$obstruction yMax]}]
      set yh [expr {[$slice_box yMax] - [$obstruction yMin]}]
    }
    if {$orient in {MY R180}} {
      set xl [expr {[$slice_box xMax] - [$obstruction xMax]}]
      set xh [expr {[$slice_box xMax] - [$obstruction xMin]}]
    }

    if {$xl == [$slice_box xMin] && ![overlaps_slice $slice_boxes [$die xMin] $yl $xl $yh]} {
      set xl [$die xMin]
    }
    if {$xh == [$slice_box xMax] && ![overlaps_slice $slice_boxes $xh $yl [$die xMax] $yh]} {
      set xh [$die xMax]
    }
    if {$yl == [$slice_box yMin] && ![overlaps_slice $slice_boxes $xl [$die yMin] $xh $yl]} {
      set yl [$die yMin]
    }
    if {$yh == [$slice_box yMax] && ![overlaps_slice $slice_boxes $xl $yh $xh [$die yMax]]} {
      set yh [$die yMax]
    }
    foreach layer_name {M7 M8 M9} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $xl $yl $xh $yh
    }
    incr shadows
  }
}
utl::info FLW 601 "$shadows keep-outs blocked on M7 to M9 out to the die edge"

# --------------------------------------------------------------------------
# Channels and side margins
# --------------------------------------------------------------------------
# The gaps beside the slices carry no signal. M5 and M6 are blocked there,
# which keeps the spine's M5 and M6 straps to the spine.
set channels 0
foreach row_y [lsort -unique [lmap item $slice_boxes {[lindex $item 1] yMin}]] {
  set row {}
  foreach item $slice_boxes {
    set box [lindex $item 1]
    if {[$box yMin] == $row_y} {
      lappend row [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set row [lsort -integer -index 0 $row]
  set row_top [lindex $row 0 2]
  set gap_start [$die xMin]
  foreach slice [concat $row [list [list [$die xMax] [$die xMax] $row_top]]] {
    lassign $slice slice_xl slice_xh
    if {$slice_xl > $gap_start} {
      foreach layer_name {M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
          $gap_start $row_y $slice_xl $row_top
      }
      incr channels
    }
    set gap_start $slice_xh
  }
}
utl::info FLW 602 "$channels channels and margins blocked on M5 and M6"

# --------------------------------------------------------------------------
# Grid: spine rails and straps, M7 to M9 over the whole die
# --------------------------------------------------------------------------
# M5 and M6 serve the spine only, since the slices occupy both layers.
# M7 crosses every slice's M6 supply pins. M8 and M9 carry power only, in
# 1.6 um straps 1 um apart, the spacing that the technology asks of wide
# wires.

# The spine's M6 straps start one row above its lowest row, so that none
# lies partly over a slice.
set spine_low [$die yMax]
foreach row [$block getRows] {
  set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
}
set m6_offset [expr {fmod(($spine_low - [$core yMin]) / double($dbu) + 0.27, 5.4)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair stands 3 um in from the west edge, because rail via
# stacks at 0.24 um lay beyond the ends of the west M4 pins and shorted
# their wires in detailed routing.
add_pdn_stripe  -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe  -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe  -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe  -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 5.2 -offset 1.0
add_pdn_stripe  -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 5.2 -offset 1.0
# The V6 and V8 arrays get their cut pitch here, because pdngen's own
# arrays put the cuts closer than the deck allows (V6 45 nm apart).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Slices: M6 supply pins to the M7 straps
# --------------------------------------------------------------------------
define_pdn_grid -name slice -voltage_domains CORE -macro -cells fcu_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
