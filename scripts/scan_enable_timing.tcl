# Scan enable into the scan flops and clock gates, at the shift clock, one corner
#
# Both sign-off modes hold scan_enable constant, so its own paths into SCE and
# the clock gates' test enables are timed here: the shift constraints with
# scan_enable free, on sign-off's extracted parasitics. Fails on a negative
# slack, on no path, or on missing parasitics.

set corner $::env(CORNER)
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} {
  error "scan_enable_timing: no corner $corner"
}
lassign [dict get $libraries $corner] cells macro
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$macro.lib
read_db $::env(ODB)
if {![file exists $::env(SPEF)]} {
  error "scan_enable_timing: no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)

# Shift constraints without the scan enable case value
set ::clock_tree_built 1
set constraints [file join [pwd] constraints]
set core_period [expr {[info exists ::env(SHIFT_PERIOD)] ? $::env(SHIFT_PERIOD) : 50.0}]
set ring_period $core_period
source [file join $constraints clocks.sdc]
set_case_analysis 1 [get_ports test_mode]
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
set failed 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_enable] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "FAIL $corner $check: no timed path from scan_enable"
    incr failed
    continue
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} { incr failed }
  puts $report [format "%s %s %s: %d endpoints, worst slack %.3f ns at %s" $verdict $corner $check [llength $paths] $worst $end]
}
close $report
if {$failed} { exit 1 }
