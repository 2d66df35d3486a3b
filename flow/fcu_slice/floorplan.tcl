# ==========================================================================
# floorplan.tcl : slice keep-out, row cuts and scan flop swap
# ==========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# --------------------------------------------------------------------------
# Sensor keep-out
# --------------------------------------------------------------------------
set keepout_size [expr {round(12.0 * $dbu)}]
set keepout_xl   [$die xMin]
set keepout_xh   [expr {$keepout_xl + $keepout_size}]
set keepout_yh   [$die yMax]
set keepout_yl   [expr {$keepout_yh - $keepout_size}]

odb::dbBlockage_create $block $keepout_xl $keepout_yl $keepout_xh $keepout_yh

foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer $keepout_xl $keepout_yl $keepout_xh $keepout_yh
}

# Rows under the keep-out are shortened to start at its east edge, so that
# no tap, end cap or rail lands inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_yl || [$box xMin] >= $keepout_xh} {
    continue
  }
  set site      [$row getSite]
  set site_step [$row getSpacing]
  set skipped   [expr {($keepout_xh - [$box xMin] + $site_step - 1) / $site_step}]
  set sites     [expr {[$row getSiteCount] - $skipped}]
  set origin_x  [expr {[$box xMin] + $skipped * $site_step}]
  set name      [$row getName]
  set orient    [$row getOrient]
  set origin_y  [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_step
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common scan_swap.tcl]
