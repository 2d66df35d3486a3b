# ==========================================================================
# instance_power.tcl : power of each instance at one corner
# ==========================================================================

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# Sign-off writes its port constraints in ns and pF.
if {[info exists ::env(POWER_SDC)] && $::env(POWER_SDC) ne ""} {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $::env(POWER_SDC)
}

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------
# Sign-off's activity file keeps its table in the namespace ::so. It must
# cover the pins as sign-off asks of it, less for a placed top whose
# netlist still differs from the simulated one.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
puts "activity annotated on $annotated of $pins pins"
if {$annotated < $::env(POWER_COVERAGE) * $pins} {
  puts "Error: activity covers less than [expr {100 * $::env(POWER_COVERAGE)}]% of the pins"
  exit 1
}

# --------------------------------------------------------------------------
# Power by instance
# --------------------------------------------------------------------------
report_power

set table [open $::env(POWER_TSV) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
}
close $table
puts "instance power written to $::env(POWER_TSV)"
