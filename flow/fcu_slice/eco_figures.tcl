# ==========================================================================
# eco_figures.tcl : slack and slew before and after the ECO
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stem $::env(ECO_FIGURES_STEM)
set tag  $::env(ECO_FIGURES_TAG)
load_design $stem.odb $stem.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------
# Sign-off's clock pin limit for ASAP7 applies at the typical corner. Pin
# slew elsewhere is held to Liberty's max_transition, which the SDC does
# not tighten.
set clock_slew_limit 60.0

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------
set figures [dict create]
dict set figures setup_wns_ss [sta::worst_slack -max -scene slow]
dict set figures setup_tns_ss [sta::total_negative_slack -max -scene slow]
dict set figures hold_wns_ff  [sta::worst_slack -min -scene fast]
dict set figures hold_tns_ff  [sta::total_negative_slack -min -scene fast]

# --------------------------------------------------------------------------
# Register clock pins, SRAMs aside
# --------------------------------------------------------------------------
proc worst_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match early late} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend clock_pins $pin
  }
}
foreach {corner name} {typ tt fast ff} {
  set worst 0.0
  set over  0
  foreach pin $clock_pins {
    set slew [worst_slew $pin $corner]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_limit} {
      incr over
    }
  }
  dict set figures clock_slew_${name}      $worst
  dict set figures clock_slew_${name}_over $over
}

# --------------------------------------------------------------------------
# Every pin against Liberty
# --------------------------------------------------------------------------
proc slew_checks {corner args} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $corner {*}$args
  set text [sta::redirect_string_end]
  set slews {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> slew]} {
      lappend slews $slew
    }
  }
  return $slews
}

foreach {corner name} {slow ss typ tt fast ff} {
  dict set figures pin_slew_${name}      [lindex [slew_checks $corner] 0]
  dict set figures pin_slew_${name}_over [llength [slew_checks $corner -violators]]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set output [open $::env(REPORTS_DIR)/eco_figures_$tag.txt w]
dict for {key value} $figures {
  puts $output "$key $value"
}
close $output

set rows {
  setup_wns_ss       "setup WNS at SS (ps)"                        0
  setup_tns_ss       "setup TNS at SS (ps)"                        0
  hold_wns_ff        "hold WNS at FF (ps)"                         0
  hold_tns_ff        "hold TNS at FF (ps)"                         0
  clock_slew_tt      "clock pin slew at TT, worst (ps)"            60
  clock_slew_tt_over "clock pins over 60 ps at TT"                 0
  clock_slew_ff      "clock pin slew at FF, worst (ps)"            -
  pin_slew_ss        "pin slew at SS, worst (ps)"                  320
  pin_slew_ss_over   "pins over Liberty at SS"                     0
  pin_slew_tt        "pin slew at TT, worst (ps)"                  320
  pin_slew_tt_over   "pins over Liberty at TT"                     0
  pin_slew_ff        "pin slew at FF, worst (ps)"                  320
  pin_slew_ff_over   "pins over Liberty at FF"                     0
}

set before_file $::env(REPORTS_DIR)/eco_figures_before.txt
if {$tag eq "after" && [file exists $before_file]} {
  set before [dict create]
  set input [open $before_file]
  foreach line [split [read $input] "\n"] {
    if {[llength $line] == 2} {
      dict set before {*}$line
    }
  }
  close $input

  set table [open $::env(REPORTS_DIR)/eco_figures.txt w]
  puts $table [format "%-42s %7s %9s %9s" figure limit before after]
  foreach {key label limit} $rows {
    puts $table [format "%-42s %7s %9.1f %9.1f" $label $limit \
      [dict get $before $key] [dict get $figures $key]]
  }
  close $table
  utl::info FLW 711 "wrote $::env(REPORTS_DIR)/eco_figures.txt"
}
