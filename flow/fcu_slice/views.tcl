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
# Input slew
# --------------------------------------------------------------------------
# A view's setup and hold values at an input pin are single values, taken
# at one input slew, while the slice's first cell on the pin slows with the
# slew that the top gives it (at SS about 20 ps at 60 ps of slew, and 34 ps
# at 120 ps). Every input pin but the clock therefore carries a slew limit
# of SLICE_PIN_SLEW, and the slow view, which the top's setup at SS reads,
# is written at that slew, so that no slew up to the limit makes its setup
# values optimistic. Its hold values are then up to 20 ps low for a pin
# driven with less slew, so the top's hold at SS through the views is not
# a bound; flat timing reads it with the real slews. The typical and fast
# views, which hold at TT and FF read, are written at no input slew, which
# gives the largest hold values.
set pin_slew $::env(SLICE_PIN_SLEW)
set slew_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "core_clk"} {
    lappend slew_inputs $port
  }
}
if {$corner eq "slow"} {
  set_input_transition $pin_slew $slew_inputs
}

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $lib_file

# The slew limit goes into each input pin's group, after its direction.
set input [open $lib_file]
set text [read $input]
close $input
set limited 0
set names [lmap port $slew_inputs {get_full_name $port}]
set edited {}
foreach line [split $text "\n"] {
  lappend edited $line
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{} $line -> indent name]} {
    set pending [expr {$name in $names}]
  } elseif {[info exists pending] && $pending && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend edited "${indent}max_transition : $pin_slew;"
    incr limited
    set pending 0
  }
}
if {$limited != [llength $names]} {
  utl::error FLW 605 "slew limit written on $limited of [llength $names] input pins of $lib_file"
}
set output [open $lib_file w]
puts -nonewline $output [join $edited "\n"]
close $output
utl::info FLW 602 "wrote $lib_file, $limited input pins limited to $pin_slew ps"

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
