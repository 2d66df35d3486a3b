# ==========================================================================
# views.tcl : one corner's Liberty view and the LEF abstract
# ==========================================================================

# One corner is loaded a session. With several, write_timing_model gives
# every view the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 601 "views need exactly one corner, got $::env(CORNERS)"
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SLICE_VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $lib_file
utl::info FLW 602 "wrote $lib_file"

# --------------------------------------------------------------------------
# Abstract, once, from the slow session
# --------------------------------------------------------------------------
# write_abstract_lef blocks every layer that the slice uses over its whole
# outline, M7 to M9 too, because the keep-out obstructs them. The top
# routes M7 and lays its M8 and M9 grid over the slice, so on those layers
# only the keep-out stays blocked.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set keepout ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} {
      set keepout [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {$keepout eq ""} {
    utl::error FLW 603 "no M9 keep-out obstruction in the slice"
  }

  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set input [open $lef_file]
  set lines [split [read $input] "\n"]
  close $input

  set edited {}
  set in_obs 0
  set layer  ""
  foreach line $lines {
    set words [string map {";" ""} $line]
    switch -- [lindex $words 0] {
      OBS   { set in_obs 1 }
      END   { set in_obs 0 }
      LAYER { set layer [lindex $words 1] }
    }
    if {$in_obs && $layer in {M7 M8 M9} && [lindex $words 0] eq "RECT"} {
      set line "     RECT  $keepout ;"
    }
    lappend edited $line
  }

  set output [open $lef_file w]
  puts -nonewline $output [join $edited "\n"]
  close $output
  utl::info FLW 604 "wrote $lef_file, M7 to M9 blocked over the keep-out only"
}
