# ==========================================================================
# macro_place.tcl : SRAM cluster at the north-east of the slice
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Cluster geometry, um
# --------------------------------------------------------------------------
# Channel: the gap between the pin edges of one pair, where its two bank
# arbiters and the hold buffers of the macro inputs sit.
# North strip: rows between the cluster and the north edge that hold the
# lookup and L2 write pipelines.
set channel_width 12.0
set north_strip   8.64

# Macros go on the site grid in x. In y the origin is kept on the M4 track
# pitch, which puts every macro pin on an M4 track.
set site_step [expr {round(0.054 * $dbu)}]
set m4_pitch  [expr {round(0.048 * $dbu)}]

# --------------------------------------------------------------------------
# Banks, found by master and ordered by instance name
# --------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 201 "expected 4 fakeram_256x64 banks, found [llength $banks]"
}
set banks [lsort -dictionary -index 0 $banks]

# --------------------------------------------------------------------------
# Two facing pairs in a row, flush with the east edge of the core
# --------------------------------------------------------------------------
# Bank order from west: 0 (MY) | channel | 1 (R0), 2 (MY) | channel | 3 (R0).
# The master has its pins on the west edge, so MY turns them east and each
# pair faces its own channel. Banks 1 and 2 stand back to back.
set width   [[[lindex $banks 0 1] getMaster] getWidth]
set height  [[[lindex $banks 0 1] getMaster] getHeight]
set channel [expr {round($channel_width * $dbu)}]

set top_y   [expr {[$core yMax] - round($north_strip * $dbu)}]
set y       [expr {(($top_y - $height) / $m4_pitch) * $m4_pitch}]

set east_x  [expr {[$core xMax] - $width}]
set x3      [expr {[$core xMin] + (($east_x - [$core xMin]) / $site_step) * $site_step}]
set x2      [expr {$x3 - $channel - $width}]
set x1      [expr {$x2 - $width}]
set x0      [expr {$x1 - $channel - $width}]

foreach bank $banks x [list $x0 $x1 $x2 $x3] orient {MY R0 MY R0} {
  set inst [lindex $bank 1]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 202 [format "%s at (%.3f, %.3f) %s" [lindex $bank 0] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
