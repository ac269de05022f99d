# Power estimate of a flow database with a sign-off run's workload activity
# (openroad -no_splash -exit scripts/power_estimate.tcl, with ODB, ACTIVITY
# and REPORT set, SPEF optional)
#
# It reads the typical corner's Liberty, the database, SPEF if given or else
# the placement estimate of the wires at the platform's typical values, the
# port loads and the per-pin activity that sign-off's power check recorded
# from the bench's whole workload run (its activity/activity.tcl and
# power/ports.sdc), and sums sta::instance_power as that check does. Pins
# that the activity file does not name (cells that a later flow run named
# differently) take the activity that OpenSTA propagates from the named ones;
# the report gives their count. It is an estimate for judging changes before
# routing, not the sign-off figure.

foreach var {ODB ACTIVITY REPORT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "power_estimate: $var is not set"
  }
}
set activity_file $::env(ACTIVITY)
set ports_sdc [file join [file dirname [file dirname $activity_file]] power ports.sdc]
foreach file [list $::env(ODB) $activity_file $ports_sdc] {
  if {![file exists $file]} {
    error "power_estimate: $file is missing"
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(ODB)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set wires "SPEF $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate at the platform's values"
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
source $activity_file

# Classes as the power breakdown names them
proc class_of {inst} {
  set cell [get_property $inst ref_name]
  set master [[ord::get_db] findMaster $cell]
  if {$master ne "NULL" && [$master isBlock]} { return macro }
  if {[regexp {^sg13g2_s?lgcp_} $cell]} { return clock_gate }
  if {[regexp {^sg13g2_s?df} $cell]} { return flop }
  if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
    set db_inst [sta::sta_to_db_inst $inst]
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock_repeater
      }
    }
    return buffer
  }
  return logic
}

set classes {flop clock_repeater clock_gate buffer logic macro}
foreach class $classes { set sum($class) {0 0 0 0}; set cells($class) 0 }
set total {0 0 0 0}
set named 0
set pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set class [class_of $inst]
  set sum($class) [lmap a $sum($class) b $power {expr {$a + $b}}]
  incr cells($class)
  set total [lmap a $total b $power {expr {$a + $b}}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr named }
  }
}

proc mw {values} {
  lmap value $values {format %8.3f [expr {$value * 1e3}]}
}
set out [open $::env(REPORT) w]
puts $out "database  $::env(ODB)"
puts $out "activity  $activity_file"
puts $out "wires     $wires"
puts $out "pins with recorded activity: $named of $pins"
puts $out [format "%-16s %7s %8s %8s %8s %8s" class cells internal switching leakage total]
foreach class $classes {
  puts $out [format "%-16s %7d %s" $class $cells($class) [join [mw $sum($class)] " "]]
}
puts $out [format "%-16s %7s %s" total "" [join [mw $total] " "]]
close $out
puts [exec cat $::env(REPORT)]
