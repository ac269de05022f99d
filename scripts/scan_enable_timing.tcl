# Scan enable and test mode into both clock domains at the shift clock, one corner

set check_corner $::env(CORNER)
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $libraries $check_corner]} {
  error "scan_enable_timing: no corner $check_corner"
}
lassign [dict get $libraries $check_corner] cells macro
define_corners $check_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$macro.lib
read_db $::env(ODB)
file delete -force $::env(REPORT)

# Parasitics
# They are read before the constraints, which set the port delays from the
# clock arrival. ESTIMATE=1 takes the placement estimate for work before
# sign-off has extracted, and then every report line says so and the run fails.
set root [file dirname [file dirname [file normalize [info script]]]]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$estimate} {
  if {$spef ne ""} {
    error "scan_enable_timing: ESTIMATE=1 is given with SPEF $spef"
  }
  set ::env(CORNERS) $check_corner
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
  source [file join $root flow set_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {$spef eq "" || ![file exists $spef]} {
    error "scan_enable_timing: no parasitics at '$spef'"
  }
  read_spef $spef
  set parasitics $spef
}

# Parasitics on every connected driver
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "scan_enable_timing: unparsed line of report_parasitic_annotation: $line"
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    if {[get_nets -quiet -of_objects $driver] ni {"" NULL}} {
      lappend bare $name
    }
  } elseif {[llength [get_ports -quiet $name]]} {
    lappend bare $name
  } else {
    error "scan_enable_timing: no pin or port $name, named by report_parasitic_annotation"
  }
}
if {[llength $bare]} {
  error "scan_enable_timing: [llength $bare] connected drivers without parasitics: [join [lrange $bare 0 9]]"
}

# Shift constraints with scan_enable free
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? [file normalize $::env(CONSTRAINTS_DIR)] : [file join $root constraints]}]
set core_period [expr {[info exists ::env(SHIFT_PERIOD)] ? $::env(SHIFT_PERIOD) : 50.0}]
set ring_period $core_period
source [file join $constraints clocks.sdc]
set_case_analysis 1 [get_ports test_mode]
source [file join $constraints ports.sdc]
source [file join $constraints scan_controls.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
set_propagated_clock [all_clocks]

set lines [list "$check_corner: shift period $core_period ns, constraints $constraints, parasitics $parasitics"]
set failures 0

# Clock of a register or clock gate, from its clock pin
proc pin_clock {inst} {
  set clocks [get_property [get_pins -of_objects $inst -filter "name == CLK"] clocks]
  set names [lsort [lmap clock $clocks {get_full_name $clock}]]
  if {$names ni {core_clk ring_clk}} {
    error "scan_enable_timing: [get_full_name $inst] is clocked by '$names', not by core_clk or ring_clk alone"
  }
  return $names
}

# Late and early checks from one port to its target pins, each on the pin's own clock
# targets is a dict of pin name to {clock kind}, pins the same pins as objects.
proc time_port {port targets pins kinds checks} {
  global check_corner lines failures
  set clocks {core_clk ring_clk}
  foreach check $checks delay {max min} {
    set worst [dict create]
    set timed [dict create]
    set foreign [dict create]
    set paths [find_timing_paths -from [get_ports $port] -to $pins -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint_clock]]
      set end [get_full_name [get_property $path endpoint_clock]]
      if {![dict exists $targets $pin]} {
        error "scan_enable_timing: path from $port ends at $pin, which is no target"
      }
      lassign [dict get $targets $pin] clock kind
      if {$start ne $clock || $end ne $clock} {
        dict lappend foreign $clock $pin
        continue
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        error "scan_enable_timing: slack '$slack' at $pin"
      }
      if {![dict exists $timed $pin] || $slack < [dict get $timed $pin]} {
        dict set timed $pin $slack
      }
      if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slack $pin]
      }
    }

    foreach clock $clocks {
      set counts {}
      set missing {}
      foreach kind $kinds {
        set found 0
        dict for {pin entry} $targets {
          if {$entry ne [list $clock $kind]} continue
          incr found
          if {![dict exists $timed $pin]} {
            lappend missing $pin
          }
        }
        lappend counts "$found $kind"
      }
      set text "$port $check $clock: [join $counts {, }]"
      set verdict PASS
      if {[dict exists $worst $clock]} {
        lassign [dict get $worst $clock] slack pin
        append text [format ", worst slack %.3f ns at %s" $slack $pin]
        if {$slack < 0} {
          set verdict FAIL
        }
      }
      set details {}
      if {[llength $missing]} {
        set verdict FAIL
        lappend details "[llength $missing] without a timed path from $port on $clock: [join [lrange $missing 0 9]]"
      }
      if {[dict exists $foreign $clock]} {
        set verdict FAIL
        set other [dict get $foreign $clock]
        lappend details "[llength $other] timed from the other clock: [join [lrange $other 0 9]]"
      }
      if {$verdict eq "FAIL"} {
        incr failures
      }
      lappend lines "$verdict $check_corner $text"
      foreach detail $details {
        lappend lines "  $detail"
      }
    }
  }
}

# Scan enable pins of scan flops and clock gates
set targets [dict create]
set pins {}
set kinds {"scan flop SCE" "clock gate SCE"}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SCE"] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match sg13g2_slgcp* $master]} {
    set kind "clock gate SCE"
  } elseif {[string match sg13g2_sdf* $master]} {
    set kind "scan flop SCE"
  } else {
    error "scan_enable_timing: [get_full_name $inst] ($master) has an SCE pin but is neither a scan flop nor a clock gate"
  }
  dict set targets [get_full_name $pin] [list [pin_clock $inst] $kind]
  lappend pins $pin
}
foreach {clock kind} {core_clk "scan flop SCE" ring_clk "scan flop SCE" core_clk "clock gate SCE"} {
  if {[lsearch -exact [dict values $targets] [list $clock $kind]] < 0} {
    error "scan_enable_timing: no $kind pin on $clock"
  }
}
time_port scan_enable $targets $pins $kinds {setup hold}

# Test mode into the reset pins behind the reset bypass
# test_mode selects the reset pin over the synchronised release in each
# domain's reset_sync, so its paths end in recovery and removal checks, and in
# setup and hold at the D pins of the flops with a synchronous reset. The
# synchronisers' own stages are reset from the pin alone and are left out,
# as are the RESET_B pins of the flops with a synchronous reset, tied high.
unset_case_analysis [get_ports test_mode]
set targets [dict create]
set pins {}
set kinds {"flop RESET_B" "flop D"}
set diodes 0
foreach pin [get_fanout -from [get_ports test_mode] -endpoints_only -flat -trace_arcs all] {
  set inst [get_cells -of_objects $pin]
  # Antenna diodes on the reset nets are loads with no check
  if {[string match sg13g2_antennanp* [get_property $inst ref_name]]} {
    incr diodes
    continue
  }
  set kind "flop [get_property $pin name]"
  if {$kind ni $kinds} {
    error "scan_enable_timing: test_mode reaches [get_full_name $pin], which is neither RESET_B nor D of a flop"
  }
  dict set targets [get_full_name $pin] [list [pin_clock $inst] $kind]
  lappend pins $pin
}
set synchronisers 0
set tied 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "name == RESET_B"] {
  set name [get_full_name $pin]
  set inst [get_cells -of_objects $pin]
  if {[dict exists $targets $name]} continue
  if {[regexp {^u_(core|ring)_reset\.stage[12]} [get_full_name $inst]]} {
    incr synchronisers
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1 || ![string match sg13g2_tiehi* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    error "scan_enable_timing: $name is neither behind the reset bypass nor tied high"
  }
  incr tied
}
foreach clock {core_clk ring_clk} {
  if {[lsearch -exact [dict values $targets] [list $clock "flop RESET_B"]] < 0} {
    error "scan_enable_timing: no RESET_B pin on $clock behind the reset bypass"
  }
}
if {$synchronisers != 4} {
  error "scan_enable_timing: $synchronisers reset synchroniser stages outside the bypass, not 4"
}
lappend lines "$check_corner: RESET_B pins outside the bypass: $synchronisers of the reset synchronisers, $tied tied high; $diodes antenna diodes on the bypass nets left out"
time_port test_mode $targets $pins $kinds {"recovery and setup" "removal and hold"}

if {$estimate} {
  set lines [lmap line $lines {string cat "ESTIMATE " $line}]
  lappend lines "ESTIMATE FAIL $check_corner: parasitics are the placement estimate, not sign-off's extraction"
  incr failures
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
if {$failures} {
  exit 1
}
