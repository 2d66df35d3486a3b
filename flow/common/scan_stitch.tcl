# ==========================================================================
# scan_stitch.tcl : stitch scan chains by placement
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# --------------------------------------------------------------------------
# Scan flops and the first stages of the reset registers
# --------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 301 "only [llength $flops] scan flops for $chain_count chains"
}

# A chain that ends on the first stage of a reset register makes that stage
# drive a port, so such flops are moved from the tail to the head.
set first_stages {}
foreach port_name $::env(SCAN_RESET_PORTS) {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages [[$iterm getInst] getName]
    }
  }
}

# --------------------------------------------------------------------------
# Order: equal shares by x, then a serpentine over an even number of strips
# --------------------------------------------------------------------------
# Each chain covers one vertical band of the slice. Inside the band it runs
# up the first strip and down the next, so it starts and ends at the south
# edge where the scan pins are.
set flops [lsort -integer -index 1 $flops]
set share [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set strip_width [expr {round(10.0 * $dbu)}]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  set band_xl [lindex $members 0 1]
  set band_xh [lindex $members end 1]
  set strips  [expr {max(2, 2 * round(($band_xh - $band_xl) / (2.0 * $strip_width)))}]
  set step    [expr {max(1, ($band_xh - $band_xl + $strips) / $strips)}]

  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set strip [expr {min($strips - 1, ($x - $band_xl) / $step)}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }

  for {set moved 0} {$moved < [llength $ordered] - 1} {incr moved} {
    if {[[lindex $ordered end] getName] ni $first_stages} {
      break
    }
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }
  lappend chains $ordered
}

# --------------------------------------------------------------------------
# Connect scan_in, SI to QN along the chain, and the last QN to scan_out
# --------------------------------------------------------------------------
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s  %-40s %s" chain length first last]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $chains $chain]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }

  set previous $in_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low. The tie cell is removed with its net.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $out_term connect $previous

  puts $report [format "%-6d %7d  %-40s %s" $chain [llength $ordered] \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  utl::info FLW 302 "scan chain $chain: [llength $ordered] flops"
}
close $report
