# Clock root, clock gate, enable hold and unit of every instance
# (openroad -no_splash -exit scripts/clock_sinks.tcl, with ODB and OUT set)

read_db $::env(ODB)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

proc class_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^sg13g2_s?lgcp_} $cell]} {
    return clock_gate
  }
  if {[regexp {^sg13g2_sdf} $cell]} {
    return scan_flop
  }
  if {[regexp {^sg13g2_\w*df} $cell]} {
    return flop
  }
  if {[regexp {^sg13g2_dl[hl]} $cell]} {
    return latch
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return logic
    }
  }
  return physical
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc signal_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock pins of a flop, latch, gate or macro
# Pins tied off (the macros' BIST clocks) are left out.
proc clock_pins_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] eq "CLOCK" || $name in {CLK GATE GATE_N} || [string match {*_CLK} $name]} {
      if {$name eq "GATE" && $::class($inst) eq "clock_gate"} continue
      lappend pins $iterm
    }
  }
  return $pins
}

# Instance classes
# Cells without an output (antenna diodes, fill, taps) count as physical.
set classes [dict create]
foreach inst [$block getInsts] {
  set class($inst) [class_of $inst]
  dict incr classes $class($inst)
}
puts "clock_sinks: [dict get $classes] of [llength [$block getInsts]] instances"

# Each clock net's source through repeaters and gates
# A net resolves to {root gate chain}: the port or stopping driver, the
# nearest clock gate above it, and the repeaters and gates on the way up.
proc resolve {net} {
  if {[info exists ::resolved($net)]} {
    return $::resolved($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set result [list [plain [[lindex $ports 0] getName]] - {}]
    } else {
      set result [list undriven - {}]
    }
  } else {
    set inst [$driver getInst]
    set input NULL
    if {$::class($inst) eq "clock_gate"} {
      set input [$inst findITerm CLK]
    } elseif {$::class($inst) in {logic clock_tree} && [is_repeater $inst]} {
      set input [signal_input $inst]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set result [list "[plain [$inst getName]]/[[$driver getMTerm] getName]" - {}]
    } else {
      lassign [resolve [$input getNet]] root gate chain
      if {$::class($inst) eq "clock_gate" && $gate eq "-"} {
        set gate [plain [$inst getName]]
      }
      set result [list $root $gate [linsert $chain 0 $inst]]
    }
  }
  set ::resolved($net) $result
  return $result
}

# Sinks on every clock pin
# Each repeater and gate on the way counts the registers below it.
set roots {}
foreach inst [$block getInsts] {
  if {$class($inst) ni {scan_flop flop latch clock_gate macro}} continue
  set root($inst) none
  set gate($inst) -
  foreach iterm [clock_pins_of $inst] {
    lassign [resolve [$iterm getNet]] found_root found_gate chain
    if {$root($inst) eq "none" || $root($inst) eq $found_root} {
      set root($inst) $found_root
    } else {
      set root($inst) "$root($inst)+$found_root"
    }
    if {$found_gate ne "-"} {
      set gate($inst) $found_gate
    }
    foreach step $chain {
      set tree($step) 1
      if {$class($inst) in {scan_flop flop latch}} {
        incr below($step)
      }
    }
    if {![string match */* $found_root] && $found_root ne "undriven" && $found_root ni $roots} {
      lappend roots $found_root
    }
  }
}
if {![llength $roots]} {
  error "clock_sinks: no register takes its clock from a port"
}
puts "clock_sinks: clock roots [lsort $roots]"

# Clock tree from the ports down
# Repeaters on a clock net that lead to no clock pin are the tree builder's
# dummy loads. They are listed too, since their input pins load the tree.
set nets {}
foreach name $roots {
  lappend nets [[$block findBTerm $name] getNet]
}
set seen_nets [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen_nets $net]} continue
  dict set seen_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$class($inst) eq "logic" && [is_repeater $inst]} {
      set tree($inst) 1
      lappend nets {*}[signal_outputs $inst]
    } elseif {$class($inst) eq "clock_gate"} {
      lappend nets {*}[signal_outputs $inst]
    }
  }
}

# Role of each tree repeater and gate by the pins that it drives
proc loads_of {inst} {
  set loads {}
  foreach net [signal_outputs $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
  }
  return $loads
}
foreach inst [$block getInsts] {
  if {[info exists tree($inst)] && $class($inst) eq "logic"} {
    set class($inst) clock_tree
  }
}
foreach inst [$block getInsts] {
  if {$class($inst) ni {clock_tree clock_gate}} continue
  if {$class($inst) eq "clock_tree"} {
    lassign [resolve [[signal_input $inst] getNet]] root($inst) gate($inst)
  }
  set loads [loads_of $inst]
  set sinks($inst) [llength $loads]
  set kinds {}
  foreach iterm $loads {
    if {$iterm eq "port"} {
      set kind port
    } else {
      set load [$iterm getInst]
      set kind $class($load)
      if {$kind in {scan_flop flop latch macro clock_gate} && $iterm ni [clock_pins_of $load]} {
        set kind data
      } elseif {$kind eq "clock_tree" && ![llength [loads_of $load]]} {
        set kind dummy
      }
    }
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
  }
  set real [lsearch -all -inline -not -regexp $kinds {^(dummy|physical)$}]
  if {![llength $kinds]} {
    set role($inst) load
  } elseif {![llength $real]} {
    set role($inst) idle
  } elseif {![llength [lsearch -all -inline -not -regexp $real {^(scan_flop|flop|latch)$}]]} {
    set role($inst) leaf
  } elseif {$real eq "macro"} {
    set role($inst) macro
  } elseif {[llength [lsearch -all -inline -regexp $real {^(data|port|logic)$}]]} {
    set role($inst) "data:[join [lsort $real] +]"
    puts "clock_sinks: [plain [$inst getName]] drives [join $real {, }] from a clock net"
  } else {
    set role($inst) branch
  }
}

# Driver of a net through buffers and delay cells, as an output pin
proc source_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set input [signal_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
}

proc is_own_output {iterm flop} {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set source [source_of [$iterm getNet]]
  expr {$source ne "NULL" && [$source getInst] eq $flop}
}

# Enable hold of a flop
# A mux2 whose data input carries the flop's own output is reported exactly.
# Otherwise an AND-OR, OR-AND, NAND, NOR, AND or OR cell at D that takes the
# flop's output directly (level 1), or through one inverter, NAND2, NOR2,
# a21oi or o21ai (level 2), counts as a recirculation. This also catches some
# set and clear loops that are not enables. XOR and XNOR (counters) and
# deeper forms are not looked at.
proc hold_of {flop} {
  set data [$flop findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return -
  }
  set driver [source_of [$data getNet]]
  if {$driver eq "NULL"} {
    return no
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_mux2_* $cell]} {
    foreach pin {A0 A1} {
      if {[is_own_output [$inst findITerm $pin] $flop]} {
        return mux2_$pin
      }
    }
    return no
  }
  if {![regexp {^sg13g2_(a21o|a21oi|a22oi|a221oi|o21ai|nand[234]b?|nor[234]b?|and[234]|or[234])_} $cell]} {
    return no
  }
  foreach iterm [$inst getITerms] {
    if {[is_own_output $iterm $flop]} {
      return level1
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set step [source_of [$iterm getNet]]
    if {$step eq "NULL"} continue
    set middle [$step getInst]
    if {![regexp {^sg13g2_(inv|nand2b?|nor2b?|o21ai|a21oi)_} [[$middle getMaster] getName]]} continue
    foreach inner [$middle getITerms] {
      if {[is_own_output $inner $flop]} {
        return level2
      }
    }
  }
  return no
}

# Units by name
# Flattened names keep the RTL hierarchy with a dot. A prefix counts as a
# unit only where a register or macro carries it, because the tree builder
# names its buffers after the net (clkbuf_leaf_1_u_bank[3].u_bank.drain_clk).
proc name_unit {inst} {
  if {[regexp {^([^./]+)[./]} [plain [$inst getName]] -> prefix]} {
    return $prefix
  }
  return -
}
set units {}
foreach inst [$block getInsts] {
  if {$class($inst) in {scan_flop flop latch macro}} {
    set prefix [name_unit $inst]
    if {$prefix ne "-" && $prefix ni $units} {
      lappend units $prefix
    }
  }
}
set frontier {}
foreach inst [$block getInsts] {
  if {$class($inst) in {clock_tree clock_gate physical}} continue
  set prefix [name_unit $inst]
  if {$prefix in $units} {
    set unit($inst) $prefix
    set unit_from($inst) name
    lappend frontier $inst
  }
}

# Units by connectivity
# Synthesis names most logic after a number, so a cell takes the unit of the
# nearest named cells in its fanout, by majority. Registers are entered at D
# alone, so that the scan enable and reset trees are not shared out by chance.
# What is left takes the unit of its drivers in the same way.
proc spread {frontier direction} {
  while {[llength $frontier]} {
    array unset votes
    set reached {}
    foreach inst $frontier {
      if {$direction eq "fanout"} {
        if {$::class($inst) in {scan_flop flop latch}} {
          set pins [list [$inst findITerm D]]
        } else {
          set pins [$inst getITerms]
        }
        set neighbours {}
        foreach iterm $pins {
          if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set driver [[$iterm getNet] getFirstOutput]
          if {$driver ne "NULL"} {
            lappend neighbours [$driver getInst]
          }
        }
      } else {
        set neighbours {}
        foreach net [signal_outputs $inst] {
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend neighbours [$iterm getInst]
            }
          }
        }
      }
      foreach other $neighbours {
        if {[info exists ::unit($other)] || $::class($other) ne "logic"} continue
        if {![info exists votes($other)]} {
          lappend reached $other
        }
        dict incr votes($other) $::unit($inst)
      }
    }
    foreach inst $reached {
      set ranked [lsort -stride 2 -index 0 [dict get $votes($inst)]]
      set ranked [lsort -stride 2 -index 1 -integer -decreasing $ranked]
      set ::unit($inst) [lindex $ranked 0]
      set ::unit_from($inst) $direction
    }
    set frontier $reached
  }
}
spread $frontier fanout
set frontier {}
foreach inst [$block getInsts] {
  if {[info exists unit($inst)]} {
    lappend frontier $inst
  }
}
spread $frontier fanin

# Table
set out [open $::env(OUT) w]
puts $out [join {instance cell class root gate sinks flops role hold enable_tag unit unit_from} \t]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set row [list $name [[$inst getMaster] getName] $class($inst)]
  foreach field {root gate sinks below role} {
    if {[info exists ${field}($inst)]} {
      lappend row [set ${field}($inst)]
    } elseif {$field in {sinks below}} {
      lappend row 0
    } else {
      lappend row -
    }
  }
  if {$class($inst) in {scan_flop flop latch}} {
    lappend row [hold_of $inst]
    if {![regexp {\$_(\w+?)_} $name -> tag]} {
      lappend row -
    } elseif {[regexp {^(DFF|SDFF|SDFFC|DFFSR|ALDFF|DLATCH)E$} $tag]} {
      lappend row yes
    } else {
      lappend row no
    }
  } else {
    lappend row - -
  }
  if {[info exists unit($inst)]} {
    lappend row $unit($inst) $unit_from($inst)
  } else {
    lappend row - -
  }
  puts $out [join $row \t]
  dict incr counts [lindex $row 2]
  if {$class($inst) in {scan_flop flop latch} && $root($inst) ni $roots} {
    puts "clock_sinks: $name has its clock from $root($inst)"
  }
}
close $out
puts "clock_sinks: wrote [dict get $counts] to $::env(OUT)"
