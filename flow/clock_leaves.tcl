# Flops left on trunk nets get a leaf buffer

# The tree builder hangs a few flops, mostly lone registers at the macro
# pins, directly on trunk nets that span 300 um and more, and their clock
# pins then saw 0.2 to 0.3 ns of slew at the typical corner against the
# 0.15 ns limit. Each such flop gets a buffer of its own beside it.

# The macro clocks' step removed buffers after its last estimate
estimate_parasitics -placement

set block [ord::get_db_block]
set leaf_master sg13g2_buf_4
set clock_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
set span_limit 120.0
set added 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set xs {}
  set ys {}
  set trunk 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  if {!$trunk || ![dict exists $clock_pins $clock_pin]} continue
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= $span_limit} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $leaf_master -load_pins [list [dict get $clock_pins $clock_pin]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_leaf_[incr added] -net_name clock_leaf_net
  puts [format "clock_leaves: %s on %s (%.0f um across)" [$inst getName] [$net getName] $span]
}
puts "clock_leaves: $added leaf buffers"
