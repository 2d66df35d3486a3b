# ==========================================================================
# pins.tcl : pin sides of the slice
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# L2 write and lookup face the slice's outer edge (north), everything else
# faces the spine (south).
set north {}
set south {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(l2w|lkp)_} [$term getName]]} {
    lappend north [$term getName]
  } else {
    lappend south [$term getName]
  }
}

# The north pins sit over the middle of the SRAM cluster, between its two
# channels, so that the lookup and write pipelines run from them straight
# down to both channel mouths.
set cluster_west [$die xMax]
set cluster_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cluster_west [expr {min($cluster_west, [[$inst getBBox] xMin])}]
    set cluster_east [expr {max($cluster_east, [[$inst getBBox] xMax])}]
  }
}
set middle     [expr {($cluster_west + $cluster_east) / 2.0 / $dbu}]
set north_west [expr {$middle - 30.0}]
set north_east [expr {$middle + 30.0}]

set_io_pin_constraint -pin_names $north -region top:${north_west}-${north_east}
set_io_pin_constraint -pin_names $south -region bottom:*
