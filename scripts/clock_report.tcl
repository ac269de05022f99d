# Clock insertion delay and skew of each clock tree, at one corner
#
# openroad -exit scripts/clock_report.tcl, with ODB, CORNER (slow or fast) and
# REPORT in the environment, and SPEF for extracted parasitics (else the
# placement estimate). It lists the latency of every flop's clock pin and of
# each macro clock pin, and fails when a macro's clock arrives later than the
# earliest register that captures its read data, or when a figure is missing.
# With LIST_REGISTERS (a file of register names, one a line), each register is
# listed with its clock leaf, the leaf's sink count, the latency and the slew
# at its clock pin; a name that is not found fails.

set corner $::env(CORNER)
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} {
  error "clock_report: no corner $corner"
}
lassign [dict get $libraries $corner] cells macro
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$macro.lib
read_db $::env(ODB)

set ::clock_tree_built 1
source constraints/fringe_engine_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    error "clock_report: no parasitics at $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Latest and earliest rising arrival at a pin object, in ns
sta::worst_slack_cmd max
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [expr {[[$paths next] arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "clock_report: no arrival at [get_full_name $pin]"
  }
  return $found
}

set out [open $::env(REPORT) w]
puts $out "corner $corner, parasitics $parasitics"
set failures 0

# Flops of each clock
foreach clock {core_clk ring_clk} {
  set latest {}
  set earliest {}
  set flops [get_cells -quiet [all_registers -clock $clock -edge_triggered] -filter "ref_name !~ RM_IHPSG13_*"]
  foreach pin [get_pins -of_objects $flops -filter "direction == input && is_clock"] {
    lappend latest [arrival $pin max]
    lappend earliest [arrival $pin min]
  }
  if {![llength $latest]} {
    puts $out "FAIL $clock reaches no flop"
    incr failures
    continue
  }
  set count [llength $latest]
  set maximum [tcl::mathfunc::max {*}$latest]
  set minimum [tcl::mathfunc::min {*}$earliest]
  set mean [expr {([tcl::mathop::+ {*}$latest] + [tcl::mathop::+ {*}$earliest]) / (2.0 * $count)}]
  puts $out [format "%s flops %d insertion min %.3f mean %.3f max %.3f ns skew %.3f ns" \
    $clock $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# Both clock pins of each macro against the registers that capture its read data
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  set clock_pins {}
  set data_pins {}
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in {A_CLK B_CLK}} {
      dict set clock_pins $pin_name $pin
    } elseif {[string match {[AB]_DOUT*} $pin_name]} {
      lappend data_pins $pin
    }
  }
  set readers {}
  foreach end [find_timing_paths -from $data_pins -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set register [get_cells -of_objects [get_property $end endpoint]]
    if {[string match RM_IHPSG13_* [get_property $register ref_name]]} continue
    foreach pin [get_pins -of_objects $register -filter "direction == input && is_clock"] {
      lappend readers [arrival $pin min]
    }
  }
  if {![llength $readers]} {
    puts $out "FAIL $name has no read register"
    incr failures
    continue
  }
  set first [tcl::mathfunc::min {*}$readers]
  dict for {pin_name pin} $clock_pins {
    set latency [arrival $pin max]
    set verdict [expr {$latency <= $first ? "ok  " : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts $out [format "%s %-40s %.3f ns, earliest of %d read registers %.3f ns" \
      $verdict "$name/$pin_name" $latency [llength $readers] $first]
  }
}
# Registers listed one by one
if {[info exists ::env(LIST_REGISTERS)] && $::env(LIST_REGISTERS) ne ""} {
  set stream [open $::env(LIST_REGISTERS)]
  set names [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
  close $stream
  foreach name $names {
    set cells [get_cells -quiet [string map {[ {\[} ] {\]}} $name]]
    if {[llength $cells] != 1} {
      puts $out "FAIL no register $name"
      incr failures
      continue
    }
    foreach cell $cells {
      set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
      set net [get_nets -of_objects $pin]
      set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
      set slew [get_property $pin slew_max_rise]
      if {$slew eq ""} {
        puts $out "FAIL no slew at [get_full_name $pin]"
        incr failures
        continue
      }
      puts $out [format "register %-52s leaf %-32s sinks %d latency %.3f..%.3f ns slew %.3f ns" \
        [get_full_name $cell] [get_full_name $net] $sinks [arrival $pin min] [arrival $pin max] $slew]
    }
  }
}
puts $out "clock_report: [expr {$failures ? "FAIL" : "PASS"}] ($failures failures)"
close $out
if {$failures} {
  exit 1
}
