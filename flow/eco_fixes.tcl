# Targeted repairs of the routed ECO, beside the resizer's own
#
# Sourced by eco_round.tcl once the extracted parasitics are read.

# Slew and capacitance. On the routed database repair_design judges the wires
# it changes by wire-load models (EST-0027), so it counts a net over the limit
# as repaired after a resize that the extracted wire does not allow, and five
# weak drivers on wires of 300 um and more stayed over the slew limit. Here
# each net over the limits, with the margins of ECO_MAX_SLEW (ns) and
# ECO_MAX_CAP (pF), is judged on its extracted wire: its driver takes the next
# larger drive of its cell, and a driver with none gets a buffer beside it
# that drives the wire. Three passes, each on the extraction of the wires that
# stand; the driver of a buffered net is not taken again in the session. Clock nets are left to the tree.
proc ::eco_violating_nets {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set cut [string last / $name]
    if {$cut < 0} {
      puts "eco_electrical: port $name over its limit, left to the port buffer"
      continue
    }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
    if {[llength $cell] != 1} {
      error "eco_electrical: no instance for $name"
    }
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_electrical: no net at $name"
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
  return $nets
}

proc ::eco_larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger <= $size} continue
    set found [[ord::get_db] findMaster ${base}_$bigger]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

proc ::eco_electrical {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
  set_max_capacitance $::env(ECO_MAX_CAP) [current_design]
  set buffered [dict create]
  set sized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets [::eco_violating_nets]
    puts "eco_electrical: pass $pass, [dict size $nets] nets over slew $::env(ECO_MAX_SLEW) ns or capacitance $::env(ECO_MAX_CAP) pF"
    set changed 0
    dict for {name net} $nets {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        puts "eco_electrical: $name has no cell driver, left"
        continue
      }
      set inst [$driver getInst]
      # A buffered net's extraction no longer fits it: judged again in the next session
      if {[dict exists $buffered [$inst getName]] || [string match eco_slew_* [$inst getName]]} continue
      set larger [::eco_larger_master [$inst getMaster]]
      if {$larger ne "" && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        puts "eco_electrical: $name, [$inst getName] [[$inst getMaster] getName] to [$larger getName]"
        replace_cell [$inst getName] [$larger getName]
        incr sized
      } else {
        lassign [$driver getAvgXY] ok x y
        puts "eco_electrical: $name, buffer after [$inst getName] [[$inst getMaster] getName]"
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $name \
          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
          -buffer_name eco_slew_[incr ::eco_slew_count] -net_name eco_slew_net
        dict set buffered [$inst getName] 1
      }
      incr changed
    }
    if {$changed == 0} break
  }
  puts "eco_electrical: $sized drivers sized up, [dict size $buffered] nets buffered"
}

# Setup misses that sizing leaves. The capture register's clock pin gets a
# chain of ECO_SKEW_STAGES buffers of its own, which delays its clock, where the register's own launch
# paths have ECO_SKEW_LAUNCH ns of setup slack and its data inputs
# ECO_SKEW_HOLD ns of hold slack at every corner; at most four registers,
# each missing by 0.3 ns at most. Clock gates are left alone.
proc ::eco_skew {} {
  set delayed 0
  # Endpoints first: a later search frees the paths of an earlier one
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 50 \
                  -endpoint_path_count 1] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach end $ends {
    if {$delayed >= 4} break
    lassign $end pin slack
    set cell [get_cells -of_objects $pin]
    # Registers only, and misses that one buffer's delay can cover
    if {![string match sg13g2_*df* [get_property $cell ref_name]] || $slack < -0.3} continue
    set clock_pins [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if {[llength $clock_pins] != 1 || [sta::is_clock_src $pin]} continue
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    set launch [lindex [find_timing_paths -from $cell -path_delay max] 0]
    if {$launch eq ""} continue
    set launch_slack [get_property $launch slack]
    set data_pins [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
    set hold [lindex [find_timing_paths -to $data_pins -path_delay min] 0]
    if {$hold eq ""} continue
    set hold_slack [get_property $hold slack]
    set name [get_full_name $cell]
    if {$launch_slack < $::env(ECO_SKEW_LAUNCH) || $hold_slack < $::env(ECO_SKEW_HOLD)} {
      puts "eco_skew: $name left, launch slack $launch_slack ns, hold slack $hold_slack ns"
      continue
    }
    for {set stage 0} {$stage < $::env(ECO_SKEW_STAGES)} {incr stage} {
      insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins $clock_pins \
        -buffer_name eco_skew_[incr ::eco_skew_count] -net_name eco_skew_net
    }
    puts "eco_skew: $name clock delayed by $::env(ECO_SKEW_STAGES) x $::env(ECO_SKEW_BUFFER) (slack $slack ns, launch $launch_slack ns, hold $hold_slack ns)"
    incr delayed
  }
  puts "eco_skew: $delayed registers delayed"
}

# A buffer in front of each input pin whose hold slack lies within
# ECO_HOLD_WINDOW ns, fifty endpoints at most, where the pin's setup slack is
# at least 1 ns. Returns the number of buffers. The pins are listed before
# the first buffer goes in, since a path found before a change to the
# netlist crashes the session when read after it.
proc ::eco_mend_window {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_WINDOW) -group_path_count 50 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input" || [sta::is_clock_src $pin]} continue
    lappend pins $pin
  }
  set mended 0
  foreach pin $pins {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    if {$setup eq "" || $setup < 1.0} continue
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] -buffer_name eco_hold_[incr ::eco_hold_count] \
      -net_name eco_hold_net
    incr mended
  }
  return $mended
}
