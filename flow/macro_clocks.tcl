# Macro clock pins on the register tree

# The tree builder gives the sixteen macro clock pins a tree of their own and
# balances it coarsely, so they arrived up to 0.5 ns after the registers that
# capture their read data and the read paths lost that time. Each macro's two
# clock pins move to the net above the leaf buffer of its earliest read
# register, and further up the tree, eight levels at most, until they lead
# every read register by a margin. The macro tree's buffers left without a load are removed.
# Each macro's two pins hang on a buffer of their own, whose input moves.

source [file join $::env(FRINGE_ROOT) flow clock_arrival.tcl]

proc ::macro_clock_earliest {pins side corner} {
  set found ""
  foreach pin $pins {
    set time [::clock_arrival $pin $side $corner]
    if {$time ne "" && ($found eq "" || ($side eq "max" ? $time > $found : $time < $found))} {
      set found $time
    }
  }
  return $found
}

# The placement estimate read one macro 14 ps early at the fast corner, and
# routing made it 18 ps late: the pins climb until they lead every read
# register by this much at each corner.
set ::macro_clock_lead 40e-12

set block [ord::get_db_block]
set corners $::env(CORNERS)
set macro_clock_master [[ord::get_db] findMaster sg13g2_buf_8]
sta::worst_slack_cmd max
set moves {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  set data_pins {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match {[AB]_DOUT*} $pin_name]} {
      lappend data_pins $pin
    } elseif {$pin_name in {A_CLK B_CLK}} {
      lappend clock_pins $pin
    }
  }
  set reader_pins {}
  set earliest ""
  foreach end [find_timing_paths -from $data_pins -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set register [get_cells -of_objects [get_property $end endpoint]]
    if {[string match RM_IHPSG13_* [get_property $register ref_name]]} continue
    foreach pin [get_pins -of_objects $register -filter "direction == input && is_clock"] {
      lappend reader_pins $pin
      set time [::clock_arrival $pin min [lindex $corners 0]]
      if {$time ne "" && ($earliest eq "" || $time < [lindex $earliest 0])} {
        set earliest [list $time $register]
      }
    }
  }
  if {$earliest eq ""} {
    error "macro_clocks: $name has no read register"
  }

  # A buffer of its own at the macro's clock pins, so that the long wire to
  # them does not load the tree net above (clock-pin slew reached 0.31 ns)
  set macro [sta::sta_to_db_inst $inst]
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set buffer [odb::dbInst_create $block $macro_clock_master "[$macro getName]_clock_buffer"]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "[$macro getName]_clock"]
  $buffered setSigType CLOCK
  [$buffer findITerm X] connect $buffered
  foreach port {A_CLK B_CLK} {
    set pin [$macro findITerm $port]
    $pin disconnect
    $pin connect $buffered
  }

  set reader [sta::sta_to_db_inst [lindex $earliest 1]]
  set net [[$reader findITerm CLK] getNet]
  for {set level 1} {$level <= 8} {incr level} {
    set driver [::clock_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      if {$level == 1} {
        error "macro_clocks: no buffer above [$net getName] for $name"
      }
      # The top of the buffered tree: the pins stay on the highest net reached
      incr level -1
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set early 1
    set figures {}
    foreach corner $corners {
      set macro_time [::macro_clock_earliest $clock_pins max $corner]
      set reader_time [::macro_clock_earliest $reader_pins min $corner]
      lappend figures [format "%s %.3f ns against %.3f ns" $corner [expr {$macro_time * 1e9}] [expr {$reader_time * 1e9}]]
      if {$macro_time > $reader_time - $::macro_clock_lead} {
        set early 0
      }
    }
    if {$early} break
  }
  lappend moves "$name to [$net getName], $level levels above its earliest read register: [join $figures {, }]"
}
foreach move $moves {
  puts "macro_clocks: $move"
}

# Buffers of the macro tree that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "macro_clocks: [llength $moves] macros moved, $removed buffers removed"
