# ==========================================================================
# pins.tcl : die pins of the top
# ==========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# --------------------------------------------------------------------------
# L2 write and lookup: above or below the slice pin they feed
# --------------------------------------------------------------------------
# Each bit runs straight from the die edge to its slice pin on the slice's
# own layer, so the slice's pin order is the die's.
set edge_pins 0
foreach term [$block getBTerms] {
  if {![regexp {^(l2w|lkp)_} [$term getName]]} {
    continue
  }
  set slice_pin ""
  foreach iterm [[$term getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fcu_slice"} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    utl::error FLW 501 "[$term getName] reaches no slice pin"
  }

  set shape [lindex [[lindex [[$slice_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box   [$slice_pin getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set slice_box [[$slice_pin getInst] getBBox]
  if {[$box yMin] - [$slice_box yMin] > [$slice_box yMax] - [$box yMax]} {
    set y [$die yMax]
  } else {
    set y [$die yMin]
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  place_pin -pin_name [$term getName] -layer $layer \
    -location [list [um $x] [um $y]] -pin_size [list [um $width] 0.2] \
    -force_to_die_boundary
  incr edge_pins
}
utl::info FLW 502 "$edge_pins L2 write and lookup pins on the north and south edges"

# --------------------------------------------------------------------------
# Command, completion, AXI4-Lite, scan, clock and resets: west edge
# --------------------------------------------------------------------------
# The pins fill the spine's span of the west edge from north to south,
# alternating between M4 and M6, with the clock and resets between the
# core and configuration groups. M4 keeps two free tracks between pins,
# which the router needs beside the spine's rail vias, and M6 one.
set groups {
  {cmd_valid cmd_ready cmd_data*}
  {cpl_valid cpl_ready cpl_data*}
  {cfg_phase core_rst_n core_clk cfg_rst_n}
  {axi_aw* axi_w* axi_b*}
  {axi_ar* axi_r*}
  {scan_en scan_in* scan_out*}
}
set west {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]] && [$term getName] ni $west} {
        lappend names [$term getName]
      }
    }
    lappend west {*}[lsort -dictionary $names]
  }
}

set spine_low  [$die yMax]
set spine_high [$die yMin]
foreach row [$block getRows] {
  set spine_low  [expr {min($spine_low, [[$row getBBox] yMin])}]
  set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
}

set m4_step [expr {3 * [[$tech findLayer M4] getPitch]}]
set m6_step [expr {2 * [[$tech findLayer M6] getPitch]}]
set count   [llength $west]
set m4_span [expr {(($count + 1) / 2) * $m4_step}]
set m6_span [expr {($count / 2) * $m6_step}]
if {max($m4_span, $m6_span) > $spine_high - $spine_low} {
  utl::error FLW 503 [format "%d west pins need %.3f um, the spine has %.3f" \
    $count [um [expr {max($m4_span, $m6_span)}]] [um [expr {$spine_high - $spine_low}]]]
}
set middle [expr {($spine_low + $spine_high) / 2}]
set m4_y   [expr {$middle + $m4_span / 2}]
set m6_y   [expr {$middle + $m6_span / 2}]

set index 0
foreach name $west {
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M4 -location [list 0 [um $m4_y]] \
      -pin_size {0.2 0.024} -force_to_die_boundary
    set m4_y [expr {$m4_y - $m4_step}]
  } else {
    place_pin -pin_name $name -layer M6 -location [list 0 [um $m6_y]] \
      -pin_size {0.2 0.032} -force_to_die_boundary
    set m6_y [expr {$m6_y - $m6_step}]
  }
  incr index
}
utl::info FLW 504 "$count pins on the west edge"

# --------------------------------------------------------------------------
# Every signal pin placed
# --------------------------------------------------------------------------
set loose {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend loose [$term getName]
  }
}
if {[llength $loose]} {
  utl::error FLW 505 "unplaced pins: [join [lrange $loose 0 9] {, }]"
}
