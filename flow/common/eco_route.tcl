# ==========================================================================
# eco_route.tcl : route only the nets that an ECO changed
# ==========================================================================
# A plain detailed_route on a routed database sweeps the whole block again
# (on the slice, each pass took about 50 minutes). Here every net that the
# ECO left alone is held: its wire is copied into special wiring of the
# same net, the net is marked special and its cell pins are disconnected,
# so that global and detailed routing see it as fixed metal and route only
# the changed nets. Afterwards the pins are connected again, the copy is
# removed and the held nets keep their own wires untouched.
#
# The copies keep the wire's exact rectangles (shape type STRIPE, see
# below): with type NONE the router lengthened them by half a width at each
# end and broke corner spacing against the real ends.
#
# dbWirePathItr gives a wire's paths and vias but not its patch rectangles
# (RECT in the wire encoding). Without them the second routing of slice
# run S6 left 31 rule misses, each between a rerouted net and a held net's
# patch (runs/fcu_slice_s6.rst), so the patches are read with a
# dbWireDecoder and copied too (eco_route_patches).
#
# eco_route_changed changed new_insts route_args
#   changed    dict of net name -> dbNet that must be routed again
#   new_insts  instances that are new, resized or moved; a held net whose
#              M1 or M2 wiring or via crosses one of them is routed again
#   route_args arguments for detailed_route
# Returns the number of nets routed.

proc eco_route_box_key {x y} {
  return "[expr {$x / 5000}],[expr {$y / 5000}]"
}

# Patch rectangles of a wire: each RECT is relative to the point before it
# and lies on the layer of that point. The Tcl binding of getRect has no
# output arguments, so the four deltas are read from the wire's data at the
# RECT opcode (dbWireEncoder::addRect writes them in that order).
proc eco_route_patches {wire} {
  set dec [odb::dbWireDecoder]
  set rects {}
  $dec begin $wire
  set x ""
  set y ""
  set op [$dec next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$dec getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set at [$dec getJunctionId]
      if {$x eq "" || ([$wire getOpcode $at] & 0x1F) != 14} {
        utl::error FLW 905 "patch of net [[$wire getNet] getName] at $at cannot be decoded"
      }
      lassign [list [$wire getData $at] [$wire getData [expr {$at + 1}]] \
        [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]] dx1 dy1 dx2 dy2
      lappend rects [list [$dec getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
    set op [$dec next]
  }
  return $rects
}

proc eco_route_changed {changed new_insts route_args} {
  set boxes {}
  foreach inst $new_insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [eco_route_hold $changed $boxes {M1 M2 V1 V2}] held changed
  global_route -verbose
  detailed_route {*}$route_args
  eco_route_release $held $changed
  return [dict size $changed]
}

# Holds every net that is not in changed and has no shape on the given
# layers ("all" for every layer) inside one of boxes (in database units).
# Returns the held nets and the changed nets with those that crossed a box.
proc eco_route_hold {changed boxes layers} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  # Boxes bucketed in 5 um tiles, grown by 0.1 um for spacing.
  set tiles [dict create]
  foreach box $boxes {
    lassign $box bxl byl bxh byh
    set xl [expr {$bxl - 100}]
    set yl [expr {$byl - 100}]
    set xh [expr {$bxh + 100}]
    set yh [expr {$byh + 100}]
    for {set tx [expr {$xl / 5000}]} {$tx <= $xh / 5000} {incr tx} {
      for {set ty [expr {$yl / 5000}]} {$ty <= $yh / 5000} {incr ty} {
        dict lappend tiles "$tx,$ty" [list $xl $yl $xh $yh]
      }
    }
  }
  set low_layers [dict create]
  if {$layers eq "all"} {
    foreach layer [$tech getLayers] {
      dict set low_layers $layer 1
    }
  } else {
    foreach name $layers {
      set layer [$tech findLayer $name]
      if {$layer ne "NULL"} {
        dict set low_layers $layer 1
      }
    }
  }

  # Held nets and their copies
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set held {}
  set crossed 0
  set patch_count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $changed $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        utl::error FLW 901 "net $name has no wire and is not among the changed nets"
      }
      continue
    }
    # Shapes of the wire, and whether one crosses a new cell
    set rects {}
    set vias  {}
    set hit 0
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend vias [list $via {*}[$shape getViaXY]]
          set bottom [$via getBottomLayer]
          set check [dict exists $low_layers $bottom]
        } else {
          lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          set check [dict exists $low_layers [$shape getTechLayer]]
        }
        if {$check && !$hit && [dict size $tiles]} {
          set sxl [$shape xMin]
          set syl [$shape yMin]
          set sxh [$shape xMax]
          set syh [$shape yMax]
          for {set tx [expr {$sxl / 5000}]} {$tx <= $sxh / 5000 && !$hit} {incr tx} {
            for {set ty [expr {$syl / 5000}]} {$ty <= $syh / 5000 && !$hit} {incr ty} {
              if {![dict exists $tiles "$tx,$ty"]} {
                continue
              }
              foreach b [dict get $tiles "$tx,$ty"] {
                lassign $b bxl byl bxh byh
                if {$sxl < $bxh && $sxh > $bxl && $syl < $byh && $syh > $byl} {
                  set hit 1
                  break
                }
              }
            }
          }
        }
      }
    }
    set patches [eco_route_patches $wire]
    foreach r $patches {
      lassign $r layer sxl syl sxh syh
      if {$hit || ![dict size $tiles] || ![dict exists $low_layers $layer]} {
        continue
      }
      for {set tx [expr {$sxl / 5000}]} {$tx <= $sxh / 5000 && !$hit} {incr tx} {
        for {set ty [expr {$syl / 5000}]} {$ty <= $syh / 5000 && !$hit} {incr ty} {
          if {![dict exists $tiles "$tx,$ty"]} {
            continue
          }
          foreach b [dict get $tiles "$tx,$ty"] {
            lassign $b bxl byl bxh byh
            if {$sxl < $bxh && $sxh > $bxl && $syl < $byh && $syh > $byl} {
              set hit 1
              break
            }
          }
        }
      }
    }
    incr patch_count [llength $patches]
    lappend rects {*}$patches
    if {$hit} {
      odb::dbWire_destroy $wire
      dict set changed $name $net
      incr crossed
      continue
    }
    # The router extends a special wire of shape type NONE by half its
    # width past both ends (io::Parser), while these rectangles already
    # hold the wire's own extensions. A copy so lengthened made the router
    # take a line end for a parallel run, and left corner-spacing and
    # end-of-line misses against the real, shorter end (138 in the first
    # routing of slice run S6). Any other type keeps the rectangle as it is.
    set swire [odb::dbSWire_create $net ROUTED]
    foreach r $rects {
      odb::dbSBox_create $swire {*}$r STRIPE
    }
    foreach v $vias {
      odb::dbSBox_create $swire {*}$v STRIPE
    }
    # The router reads every net's guides, and a special net's stop it
    # (DRT-0218), so a held net's guides go too.
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    # A cell pin on a special signal net stops the router's write-back of
    # access points (a crash in dbITerm::setAccessPoint), so the held
    # net's cell pins are disconnected until the routing is done.
    # The router's write-back destroys the wire of a special net too, so
    # the wire is detached from its net until then.
    # Nets wired by hand at the top (L2 write and lookup) are dont_touch,
    # which forbids disconnecting their pins, so the flag is lifted here
    # and restored on release.
    set dont_touch [$net isDoNotTouch]
    if {$dont_touch} {
      $net setDoNotTouch 0
    }
    $net setSpecial
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnectDbNet
    }
    $wire detach
    lassign [lrange [lindex $vias 0] 1 2] xl yl
    set xh $xl
    set yh $yl
    if {[llength $rects]} {
      lassign [lrange [lindex $rects 0] 1 4] xl yl xh yh
    }
    foreach v $vias {
      lassign $v via vx vy
      set xl [expr {min($xl, $vx)}]
      set yl [expr {min($yl, $vy)}]
      set xh [expr {max($xh, $vx)}]
      set yh [expr {max($yh, $vy)}]
    }
    foreach r $rects {
      lassign $r layer rxl ryl rxh ryh
      set xl [expr {min($xl, $rxl)}]
      set yl [expr {min($yl, $ryl)}]
      set xh [expr {max($xh, $rxh)}]
      set yh [expr {max($yh, $ryh)}]
    }
    lappend held [list $net $iterms $wire [list $xl $yl $xh $yh] $dont_touch]
  }
  utl::info FLW 902 "[llength $held] nets held as fixed wiring with $patch_count patches, [dict size $changed] to route ($crossed of them cross a box)"

  # Wires and guides of the changed nets go
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }

  return [list $held $changed]
}

# Held nets back to their own wires
proc eco_route_release {held changed} {
  foreach entry $held {
    lassign $entry net iterms wire bbox dont_touch
    foreach iterm $iterms {
      $iterm connect $net
    }
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {$dont_touch} {
      $net setDoNotTouch 1
    }
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 903 "held net [$net getName] lost its wire"
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 904 "changed net $name was not routed"
    }
  }
}

# --------------------------------------------------------------------------
# Violations left by the routing of the changed nets
# --------------------------------------------------------------------------
# With every other net held, the router can fail to clear a miss that it
# could clear by moving a neighbour: slice run S12's ECO left one M2
# spacing miss between a rerouted net and an SRAM's pin area after all of
# its iterations. Each round reads the router's report, and routes again
# the nets that it names together with every net that has a shape within
# ECO_VIOLATION_RADIUS um of a miss, with all other nets held. The stage
# fails if misses remain after ECO_VIOLATION_ROUNDS rounds. A round must
# start in a session of its own (eco_violations.tcl): in the session that
# had just routed the changed nets, the router stopped on stale guides
# (DRT-0218), while the same round in a new session cleared the miss.
#
# eco_route_violations drc_file route_args
#   drc_file   the report that detailed_route wrote (-output_drc)
#   route_args arguments for detailed_route, writing to drc_file again
# Returns the number of rounds that were needed.

proc eco_route_read_violations {drc_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set nets  [dict create]
  set boxes {}
  if {![file exists $drc_file]} {
    utl::error FLW 906 "no routing report $drc_file"
  }
  set input [open $drc_file]
  set lines [split [read $input] "\n"]
  close $input
  set count 0
  foreach line $lines {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set name [string map {\\ {}} $name]
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            utl::error FLW 907 "routing report names net $name, which is not in the design"
          }
          if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $name $net
          }
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> xl yl xh yh]} {
      lappend boxes [lmap v [list $xl $yl $xh $yh] {expr {round($v * $dbu)}}]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 908 "routing report line not understood: $line"
    }
  }
  if {[llength $boxes] != $count} {
    utl::error FLW 909 "routing report of $count violations gives [llength $boxes] boxes"
  }
  return [list $count $nets $boxes]
}

proc eco_route_violations {drc_file route_args} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set radius [expr {round($::env(ECO_VIOLATION_RADIUS) * $dbu)}]
  set rounds 0
  lassign [eco_route_read_violations $drc_file] count nets boxes
  while {$count > 0} {
    if {$rounds >= $::env(ECO_VIOLATION_ROUNDS)} {
      utl::error FLW 910 "$count routing violations left after $rounds rounds ($drc_file)"
    }
    incr rounds
    set grown {}
    foreach box $boxes {
      lassign $box xl yl xh yh
      lappend grown [list [expr {$xl - $radius}] [expr {$yl - $radius}] \
        [expr {$xh + $radius}] [expr {$yh + $radius}]]
    }
    utl::info FLW 911 "round $rounds: $count routing violations, [dict size $nets] nets named, all nets within $::env(ECO_VIOLATION_RADIUS) um routed again"
    lassign [eco_route_hold $nets $grown all] held changed
    global_route -verbose
    file delete -force $drc_file
    detailed_route {*}$route_args
    eco_route_release $held $changed
    lassign [eco_route_read_violations $drc_file] count nets boxes
  }
  utl::info FLW 912 "no routing violations after $rounds further rounds"
  return $rounds
}
