# ==========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  utl::error FLW 101 "scan_en port not found"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# --------------------------------------------------------------------------
# Swap DFFxQN for SDFx of the same drive and flavour
# --------------------------------------------------------------------------
# The masters differ in their pins, so swapMaster cannot be used: each flop
# is rebuilt under its own name at its own place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 102 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# --------------------------------------------------------------------------
# Nothing sequential may be left without scan
# --------------------------------------------------------------------------
set plain {}
foreach cell [all_registers -cells] {
  set master_name [get_property $cell ref_name]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  if {![string match SDF* $master_name]} {
    lappend plain "[get_full_name $cell] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 103 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

utl::info FLW 104 "scan swap: $swapped flops replaced"
