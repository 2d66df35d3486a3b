# ==========================================================================
# abstract.tcl : slice LEF and Liberty view of one corner
# ==========================================================================

set out_dir $::env(ABSTRACT_DIR)
set corner  $::env(ABSTRACT_CORNER)
file mkdir $out_dir

# --------------------------------------------------------------------------
# Database and the libraries of this corner only
# --------------------------------------------------------------------------
# A second corner in the session would give this corner's view the slow
# clock-to-output, so every corner is written by a session of its own.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Constraints without port drivers
# --------------------------------------------------------------------------
# write_timing_model adds the clock port's driving cell to every arc of the
# view, so the slice's SDC is read from a copy without set_driving_cell.
# The top sets its own drivers.
set source [open $::env(ABSTRACT_SDC)]
set lines  [split [read $source] "\n"]
close $source

set sdc_copy [file join $out_dir fcu_slice_abstract_$corner.sdc]
set copy [open $sdc_copy w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $copy

set copy [open $sdc_copy]
set text [read $copy]
close $copy
if {[regexp {set_driving_cell} $text]} {
  utl::error FLW 701 "$sdc_copy still sets a driving cell"
}
read_sdc $sdc_copy

# --------------------------------------------------------------------------
# Parasitics from placement
# --------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Liberty view
# --------------------------------------------------------------------------
# The view holds the slice's own latency, not the source latency of its
# SDC.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fcu_slice_$corner -cell_name fcu_slice \
  [file join $out_dir fcu_slice_$corner.lib]

if {![info exists ::env(ABSTRACT_LEF)]} {
  exit
}

# --------------------------------------------------------------------------
# LEF view
# --------------------------------------------------------------------------
# The writer blocks every layer over the whole outline. The slice routes
# and straps only up to M6, and the top's M7 straps must cross it to reach
# the M6 supply pins, so above M6 the view keeps only the slice's own
# obstructions, which are the sensor keep-out.
set open_layers {M7 M8 M9}
set raw_lef [file join $out_dir fcu_slice_writer.lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepout [list [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {[llength [lsearch -all -index 0 $keepout $layer_name]] != 1} {
    utl::error FLW 702 "the slice has no single keep-out obstruction on $layer_name"
  }
}

set source [open $raw_lef]
set lines  [split [read $source] "\n"]
close $source

set lef [open $::env(ABSTRACT_LEF) w]
set in_obs 0
set layer  ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    foreach item $keepout {
      lassign $item layer_name xl yl xh yh
      puts $lef "    LAYER $layer_name ;"
      puts $lef [format "     RECT  %.3f %.3f %.3f %.3f ;" $xl $yl $xh $yh]
    }
    set in_obs 0
  } elseif {$in_obs} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer in $open_layers} {
      continue
    }
  }
  puts $lef $line
  if {[regexp {^\s*SIZE\s} $line]} {
    puts $lef "  SYMMETRY X Y ;"
  }
}
close $lef
file delete $raw_lef

# Supply pins on M6, both nets
set written [open $::env(ABSTRACT_LEF)]
set text [read $written]
close $written
foreach net_name {VDD VSS} {
  set pin_text ""
  regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $text -> pin_text
  set straps [regexp -all {\sRECT\s} $pin_text]
  if {$straps == 0 || [regexp {LAYER (?!M6 )} $pin_text]} {
    utl::error FLW 703 "the view's $net_name supply pins are missing or not all on M6"
  }
  utl::info FLW 704 "$net_name: $straps M6 supply pins"
}
utl::info FLW 705 "keep-out [lrange [lindex $keepout 0] 1 end] on M1 to M9"

# Source of the views, for the reports that use them
set note [open [file join $out_dir source.txt] w]
set odb_dir [string map [list "[pwd]/" ""] [file dirname $::env(ABSTRACT_ODB)]]
puts $note "fcu_slice abstract from [file tail $::env(ABSTRACT_ODB)] ($odb_dir)"
close $note
