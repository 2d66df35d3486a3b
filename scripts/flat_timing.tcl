# ==========================================================================
# flat_timing.tcl : flat timing of fcu_top with every slice copy
# ==========================================================================

set started [clock seconds]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}
proc elapsed {} { expr {[clock seconds] - $::started} }

set out [file normalize [setting FLAT_OUT]]
file mkdir $out

# --------------------------------------------------------------------------
# Top netlist and estimated wires from a placed database (openroad)
# --------------------------------------------------------------------------
# A top that is not yet routed has no SPEF and no clock tree. Its clock
# port would drive 443 sinks through one net, so a stock tree is built in
# this session's copy. The netlist is written without the physical-only
# cells, and the wires are estimated from placement.
if {[info exists ::env(FLAT_ESTIMATE_ODB)]} {
  foreach lib [setting FLAT_LIBS] {
    read_liberty $lib
  }
  read_db $::env(FLAT_ESTIMATE_ODB)
  source [setting FLAT_SET_RC]

  cd [setting FLAT_ROOT]
  read_sdc [setting FLAT_SDC]
  cd $out
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list [setting FLAT_CTS_BUFFER]
  detailed_placement

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lsearch -all -inline -not -regexp \
                     [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
      if {![llength $signals]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/top.v
  estimate_parasitics -placement -spef_file $out/top.spef
  exit 0
}

suppress_msg 1212
sta::set_thread_count [setting FLAT_THREADS 1]

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set root   [setting FLAT_ROOT [pwd]]

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose enable or test enable
# is held at 1, which leaves the gated registers of shift mode untimed. A
# run-time copy of each SEQ library therefore drops the condition of the
# ICG's first clock arc, as sign-off does.
set lib_dir   [setting FLAT_LIB_DIR]
set condition {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n}
file mkdir $out/liberty

foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }

  set source $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set handle [open $source]
  set text [read $handle]
  close $handle
  set count [regsub -all $condition $text {\1} text]
  if {$count == 0} { fail "no ICG clock arc condition found in $source" }
  set copy $out/liberty/[file tail $source]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}

foreach lib [setting FLAT_EXTRA_LIBS] {
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------
set top_name   [setting FLAT_TOP fcu_top]
set slice_name [setting FLAT_SLICE fcu_slice]

read_verilog [setting FLAT_TOP_NETLIST]
read_verilog [setting FLAT_SLICE_NETLIST]
if {[catch { link_design $top_name } message]} {
  fail "$top_name does not link: $message"
  puts "FLAT_TIMING FAIL $mode $corner: inputs"
  exit 1
}

set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $slice_name" *] { get_full_name $cell }]]
if {![llength $slices]} { fail "no instance of $slice_name in $top_name" }
puts "copies of $slice_name: $slices"

set unlinked {}
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked "[sta::get_full_name $instance] ([[$instance cell] name])"
  }
}
puts "leaf instances: $leaf_count"
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
}
puts "netlists read: [elapsed] s"

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# FLAT_SLICE_SPEFS pairs each copy with its SPEF, and * stands for every
# copy not named. A copy without a readable SPEF stops the run here.
set spefs [dict create]
set pairs [setting FLAT_SLICE_SPEFS]
foreach {instance file} $pairs {
  if {$instance ne "*" && $instance ni $slices} { fail "SPEF for $instance, which is not a copy of $slice_name" }
}
foreach instance $slices {
  if {[dict exists $pairs $instance]} {
    dict set spefs $instance [dict get $pairs $instance]
  } elseif {[dict exists $pairs *]} {
    dict set spefs $instance [dict get $pairs *]
  } else {
    fail "$instance has no SPEF"
  }
}

proc spef_design {file} {
  if {![file readable $file]} { return "" }
  set handle [open $file]
  set design ""
  for {set line 0} {$line < 20 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} break
  }
  close $handle
  return $design
}

set top_spef [setting FLAT_TOP_SPEF]
set expected [dict create $top_spef $top_name]
dict for {instance file} $spefs { dict set expected $file $slice_name }
dict for {file design} $expected {
  set found [spef_design $file]
  if {$found eq ""} {
    fail "SPEF $file cannot be read"
  } elseif {$found ne $design} {
    fail "SPEF $file is of $found, not $design"
  }
}
if {[llength $::failures]} {
  puts "FLAT_TIMING FAIL $mode $corner: inputs"
  exit 1
}

# Warnings of the SPEF reader (nets or pins not found) are counted.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set status [catch { read_spef {*}$args } message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$status} { fail "read_spef $args: $message" }
  return [regexp -all -line {^Warning} $report]
}

set spef_warnings [read_parasitics $top_spef]
dict for {instance file} $spefs {
  incr spef_warnings [read_parasitics -path $instance $file]
}
puts "parasitics read: [elapsed] s"

# A driver with no load, such as a dummy clock load or an unused tie cell,
# has no wire and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net in {"" NULL}} continue
  set ends [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  if {[llength $ends] > 1} { lappend unannotated $name }
}
set unannotated_limit [setting FLAT_UNANNOTATED_MAX 10]
puts "unannotated drivers with loads: [llength $unannotated] [lrange $unannotated 0 9]"
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] drivers with loads have no parasitics (at most $unannotated_limit): [lrange $unannotated 0 4]"
}
set spef_warning_limit [setting FLAT_SPEF_WARNINGS_MAX 10]
if {$spef_warnings > $spef_warning_limit} {
  fail "$spef_warnings warnings while reading SPEF (at most $spef_warning_limit)"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The top's SDC is read as sign-off reads it, with clocks propagated and the
# mode's case analysis. The slices' SRAM derate of 10% is added, since the
# slice's own SDC is not read.
set role [dict get {SS slow TT typical FF fast} $corner]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# The SDC counts port delays from the register nearest the mean clock
# arrival. In the top's sign-off the slices are macros and none of their
# registers counts; flat, the mean would take in every slice register and
# move the ports by some 35 ps at FF. A run-time copy of the SDC names the
# top register nearest the mean of the top's own registers instead.
proc top_mean_arrival {clock_name} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[string match u_slice_* [get_full_name $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    lappend times [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {![llength $times]} {
    fail "no top register has an arrival of $clock_name"
    return [list -clock $clock_name]
  }
  set mean 0.0
  foreach entry $times { set mean [expr {$mean + [lindex $entry 1]}] }
  set mean [expr {$mean / [llength $times]}]
  set best [lindex [lsort -real -index 1 [lmap entry $times {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
  }]] 0 0]
  puts [format "port delays of %s from %s (mean of %d top registers %.1f ps)" \
    $clock_name [get_full_name $best] [llength $times] $mean]
  return [list -clock $clock_name -reference_pin $best]
}

cd $root
set sdc_text [read [set handle [open [setting FLAT_SDC]]]][close $handle]
set uses [regsub -all {\[at_mean_arrival } $sdc_text {[top_mean_arrival } sdc_text]
if {$uses == 0} {
  fail "[setting FLAT_SDC] sets no port delay from at_mean_arrival"
}
set handle [open $out/top_ports.sdc w]
puts -nonewline $handle $sdc_text
close $handle
source $out/top_ports.sdc
cd $out

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
  set_timing_derate -cell_delay -early 0.90 $sram
  set_timing_derate -cell_delay -late  1.10 $sram
  set_timing_derate -cell_check -late  1.10 $sram
}
puts "constraints read: [elapsed] s"

# --------------------------------------------------------------------------
# Clocks reach every register
# --------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops
set report [sta::redirect_string_end]
set handle [open $out/check_setup.rpt w]
puts -nonewline $handle $report
close $handle
puts "clocks checked: [elapsed] s"
if {[string trim $report] ne ""} {
  set lines [lsearch -all -inline -not [split [string trim $report] \n] ""]
  fail "check_setup: [lindex $lines 0] ([llength $lines] lines in check_setup.rpt)"
}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------
# Each endpoint's worst path is given to the slice copy that holds both of
# its ends, to the top when neither end is in a copy, or else to the
# boundary.
set summary [open $out/summary.tsv w]
proc figure {name value} {
  puts $::summary "$name\t$value"
  puts [format "%-28s %s" $name $value]
}
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc region {pin} {
  foreach instance $::slices {
    if {[string first "$instance/" $pin] == 0} { return $instance }
  }
  return top
}

set boundary_pins {}
foreach pin [get_pins -quiet [lmap instance $slices { string cat $instance /* }]] {
  if {[get_name $pin] ne "core_clk"} { lappend boundary_pins $pin }
}
set path_count [setting FLAT_PATHS 10]
set endpoint_count [setting FLAT_ENDPOINTS 20000]

figure mode $mode
figure corner $corner
figure copies [llength $slices]
figure leaf_instances $leaf_count
figure unannotated_drivers [llength $unannotated]
figure spef_warnings $spef_warnings

foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  figure ${check}_wns_ps [ps $wns]
  figure ${check}_tns_ps [ps $tns]

  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -format full_clock_expanded > $out/$check.rpt
  report_checks -path_delay $side -through $boundary_pins -group_path_count $path_count \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 -format full_clock_expanded \
    > $out/${check}_boundary.rpt

  set worst [dict create]
  set violations [dict create]
  set paths [open $out/${check}_endpoints.tsv w]
  foreach end [find_timing_paths -path_delay $side -group_path_count $endpoint_count \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set slack [$end slack]
    set start_pin [get_property $end startpoint]
    set stop_pin  [get_property $end endpoint]
    set start [get_full_name $start_pin]
    set stop  [get_full_name $stop_pin]
    set from  [region $start]
    set to    [region $stop]
    set place [expr {$from eq $to ? $from : "boundary"}]
    if {$place ne "top" && $place ne "boundary"} { set place slice }
    foreach key [list $place $to] {
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    if {$slack < 0} { dict incr violations $place }
    if {$place eq "slice" && ![info exists inside]} { set inside [list [$start_pin instance] $stop_pin] }
    puts $paths "[ps $slack]\t$place\t$start\t$stop"
  }
  close $paths

  if {[info exists inside]} {
    report_checks -path_delay $side -from [lindex $inside 0] -to [lindex $inside 1] \
      -fields {slew cap fanout} -digits 1 -format full_clock_expanded > $out/${check}_slice.rpt
    unset inside
  }

  foreach place {slice top boundary} {
    figure ${check}_${place}_wns_ps [expr {[dict exists $worst $place] ? [ps [dict get $worst $place]] : "none"}]
    figure ${check}_${place}_violations [expr {[dict exists $violations $place] ? [dict get $violations $place] : 0}]
  }
  foreach instance $slices {
    figure ${check}_endpoints_${instance}_wns_ps \
      [expr {[dict exists $worst $instance] ? [ps [dict get $worst $instance]] : "none"}]
  }

  puts "$check reported: [elapsed] s"
  if {$wns < 0} {
    fail "$check WNS [ps $wns] ps, TNS [ps $tns] ps"
  }
}
figure runtime_s [elapsed]
close $summary

if {[llength $failures]} {
  puts "FLAT_TIMING FAIL $mode $corner: [llength $failures] failures"
  exit 1
}
puts "FLAT_TIMING PASS $mode $corner"
exit 0
