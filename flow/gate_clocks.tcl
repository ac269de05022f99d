# Gated clock branches level with the trunk

# The tree builder balances the branch behind each clock gate apart from the
# free-running trunk, and the banks' drain-clock branches arrived about
# 0.3 ns before it. Buffers go in ahead of each gate's clock input until the
# mean arrival of its flops is within half a buffer of the trunk's mean, at
# the first corner, so that the only planned skew is the macro clock pins'.

source [file join $::env(FRINGE_ROOT) flow clock_arrival.tcl]

set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]
set buffer_cell sg13g2_buf_2

# Flop clock pins below a net, through buffers and inverters, stopping at gates
proc ::gate_clock_sinks {net gates_var} {
  upvar 1 $gates_var gates
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master]} {
        lappend gates $inst
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set output [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc ::gate_mean_arrival {iterms corner} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    if {![dict exists $::gate_clock_pins $iterm]} continue
    set time [::clock_arrival [dict get $::gate_clock_pins $iterm] max $corner]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

# Timing pins of the flops' clock inputs, by database pin
set ::gate_clock_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
  dict set ::gate_clock_pins [sta::sta_to_db_pin $pin] $pin
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach clock {core_clk ring_clk} {
  set gates {}
  set trunk [::gate_clock_sinks [[$block findBTerm $clock] getNet] gates]
  set trunk_time [::gate_mean_arrival $trunk $corner]
  if {$trunk_time eq ""} {
    error "gate_clocks: no arrival on the $clock trunk"
  }
  foreach gate $gates {
    set name [$gate getName]
    set nested {}
    set sinks [::gate_clock_sinks [[$gate findITerm GCLK] getNet] nested]
    if {[llength $nested]} {
      error "gate_clocks: $name drives another clock gate"
    }
    set before [::gate_mean_arrival $sinks $corner]
    if {$before eq ""} continue
    set time $before
    set step ""
    set added 0
    while {$added < 8} {
      set gap [expr {$trunk_time - $time}]
      if {$gap <= 0.0 || ($step ne "" && $gap < $step / 2.0)} break
      if {$step eq "" && $gap < 0.06e-9} break
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins $name/CLK]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name gate_clock_[incr ::gate_clock_count] -net_name gate_clock_net
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set later [::gate_mean_arrival $sinks $corner]
      set step [expr {$later - $time}]
      set time $later
      incr added
    }
    puts [format "gate_clocks: %s, %d flops, mean %.3f ns against the %s trunk's %.3f ns, %d buffers, now %.3f ns" \
      $name [llength $sinks] [expr {$before * 1e9}] $clock [expr {$trunk_time * 1e9}] $added [expr {$time * 1e9}]]
  }
}
