# ==========================================================================
# macro_place.tcl : eight slices either side of the spine
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# --------------------------------------------------------------------------
# Floorplan geometry, um
# --------------------------------------------------------------------------
# Side margin: die edge to the west and east slice columns.
# Outer margin: die edge to the slices' outer edges, where the L2 write and
# lookup wires run from the die pins to the slice pins.
# Channel: gap between neighbouring slices of a row, power only.
# Spine: between the rows. Its height is set by the 263 west pins and the
# buses along it, not by the cells, which fill about a tenth of it.
set side_margin  2.16
set outer_margin 2.16
set channel      4.32
set spine        21.6

# --------------------------------------------------------------------------
# Slices, found by master and ordered by instance name
# --------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcu_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 401 "expected 8 fcu_slice instances, found [llength $slices]"
}
set slices [lsort -dictionary -index 0 $slices]

set master [[lindex $slices 0 1] getMaster]
set slice_width  [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set die_width    [expr {[$die dx] / double($dbu)}]
set die_height   [expr {[$die dy] / double($dbu)}]

# The die is sized for this outline in config.mk.
set expected_width  [expr {2 * $side_margin + 4 * $slice_width + 3 * $channel}]
set expected_height [expr {2 * $outer_margin + 2 * $slice_height + $spine}]
if {abs($expected_width - $die_width) > 0.0005 || abs($expected_height - $die_height) > 0.0005} {
  utl::error FLW 402 [format "die is %.3f x %.3f um, the slices need %.3f x %.3f" \
    $die_width $die_height $expected_width $expected_height]
}
utl::info FLW 404 [format "slice %.3f x %.3f um, channel %.3f, spine %.3f" \
  $slice_width $slice_height $channel $spine]

# --------------------------------------------------------------------------
# Rows of four: slices 0 to 3 north of the spine in R0, 4 to 7 south in MX
# --------------------------------------------------------------------------
# Every slice then has its spine pins on the spine and its L2 write and
# lookup pins on the die edge.
set north_y [expr {$die_height - $outer_margin - $slice_height}]
set south_y $outer_margin

foreach slice $slices {
  lassign $slice name inst
  regexp {([0-9]+)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$side_margin + $column * ($slice_width + $channel)}]
  if {$index < 4} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set origin [$inst getBBox]
  utl::info FLW 405 [format "%s at (%.3f, %.3f) %s" $name \
    [expr {[$origin xMin] / double($dbu)}] [expr {[$origin yMin] / double($dbu)}] $orient]
}

# --------------------------------------------------------------------------
# Rows only in the spine
# --------------------------------------------------------------------------
# The spine holds all top logic, so rows in the channels and margins go.
set halo       [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set spine_low  [expr {round(($south_y + $slice_height) * $dbu) + $halo}]
set spine_high [expr {round($north_y * $dbu) - $halo}]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    odb::dbRow_destroy $row
  } else {
    incr kept
  }
}
utl::info FLW 406 "$kept rows in the spine"
