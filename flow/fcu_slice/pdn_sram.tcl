# ==========================================================================
# pdn_sram.tcl : extra M6 straps over the banks, M6 supply pins
# ==========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m5    [$tech findLayer M5]
set m6    [$tech findLayer M6]

proc layer_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend shapes $wire
      }
    }
  }
  return $shapes
}

# --------------------------------------------------------------------------
# Via between an SRAM grid M5 strap and a core M6 strap, used as template
# --------------------------------------------------------------------------
set template {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL" &&
          [string match via5_6_120_288_* [[$wire getBlockVia] getName]]} {
        set template [$wire getBlockVia]
        break
      }
    }
    if {$template ne ""} {
      break
    }
  }
}
if {$template eq ""} {
  utl::error FLW 401 "no M5 to M6 via between SRAM grid and core grid"
}

# --------------------------------------------------------------------------
# One extra M6 strap midway between core straps over each bank body
# --------------------------------------------------------------------------
# The SRAM grid puts M5 at half the core pitch over the bank body and
# leaves the pin strip free. The core M6 straps cross the whole bank, so a
# matching strap is added midway between each pair of them, spanning only
# the SRAM grid's M5 straps. The pin strip and the channel keep the core
# density on both layers.
set added_straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]

  foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]

    set columns {}
    foreach wire [layer_shapes $net $m5] {
      if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
          [$wire yMin] <= [$box yMin] + 1000 && [$wire yMax] >= [$box yMax] - 1000} {
        lappend columns [list [$wire xMin] [$wire xMax]]
      }
    }
    if {[llength $columns] == 0} {
      continue
    }
    set columns [lsort -integer -index 0 $columns]
    set span_xl [lindex $columns 0 0]
    set span_xh [lindex $columns end 1]

    set rows {}
    foreach wire [layer_shapes $net $m6] {
      if {[$wire xMin] <= [$box xMin] && [$wire xMax] >= [$box xMax] &&
          [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
        lappend rows [list [$wire yMin] [$wire yMax]]
      }
    }
    set rows [lsort -integer -index 0 $rows]

    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
      set width  [expr {[lindex $lower 1] - [lindex $lower 0]}]
      set middle [expr {([lindex $lower 0] + [lindex $upper 0]) / 2}]
      set yl $middle
      set yh [expr {$middle + $width}]
      odb::dbSBox_create $swire $m6 $span_xl $yl $span_xh $yh STRIPE
      foreach column $columns {
        set x [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
        set y [expr {($yl + $yh) / 2}]
        odb::dbSBox_create $swire $template $x $y STRIPE
      }
      incr added_straps
    }
  }
}
utl::info FLW 402 "$added_straps extra M6 straps over the banks"

# --------------------------------------------------------------------------
# Every M6 strap is a supply pin
# --------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  set net  [$block findNet $net_name]
  set term [$block findBTerm $net_name]

  set pinned {}
  foreach bpin [$term getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend pinned [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    }
  }

  foreach wire [layer_shapes $net $m6] {
    set rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    if {$rect ni $pinned} {
      set bpin [odb::dbBPin_create $term]
      odb::dbBox_create $bpin $m6 {*}$rect
      $bpin setPlacementStatus FIRM
    }
  }
}
