# Scan chains stitched by location after global placement

# Eight core_clk chains run from scan_in[i] to scan_out[i] and one ring_clk
# chain from scan_ring_in to scan_ring_out. Each domain's flops are ordered
# along a snake through horizontal strips, and the core snake is cut into
# eight runs of equal length. No chain ends on a synchroniser's first stage,
# because its scan output would then carry the other domain's signal.

set strip_height 40.0
set core_chains 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp* $cell]} {
      set input CLK
    } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
      set input A
    } else {
      return ""
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc ::scan_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

proc ::scan_port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $port
}

proc ::scan_snake {flops strip_height dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($strip_height * $dbu))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along [$inst getName] $inst]
  }
  # lsort is stable, so the strip sorted last keeps the order along it
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend result [lindex $entry 3]
  }
  return $result
}

proc ::scan_first_stage {inst} {
  return [regexp {(_sync|_reset)[./]stage1(_reg)?\M} [$inst getName]]
}

# Scan flops by clock domain
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [::scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan_stitch: flop [$inst getName] is clocked from '$root', not core_clk or ring_clk"
  }
  dict lappend domains $root $inst
}

# Chains: the core snake cut into equal runs, the ring snake whole
set core_flops [::scan_snake [dict get $domains core_clk] $strip_height $dbu]
set ring_flops [::scan_snake [dict get $domains ring_clk] $strip_height $dbu]
set total [llength $core_flops]
if {$total < $core_chains || [llength $ring_flops] == 0} {
  error "scan_stitch: $total core flops and [llength $ring_flops] ring flops"
}
set chains {}
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
  set end [expr {($index + 1) * $total / $core_chains - 1}]
  set members [lrange $core_flops $start $end]
  lappend chains [list "core$index" "scan_in\[$index\]" "scan_out\[$index\]" core_clk $members]
  set start [expr {$end + 1}]
}
lappend chains [list ring scan_ring_in scan_ring_out ring_clk $ring_flops]

# A chain that would end on a first stage ends one flop earlier
set fixed {}
foreach chain $chains {
  set members [lindex $chain 4]
  set last [expr {[llength $members] - 1}]
  for {set back $last} {$back > 0 && [::scan_first_stage [lindex $members $back]]} {incr back -1} {}
  if {$back != $last} {
    set members [concat [lrange $members 0 [expr {$back - 1}]] [lrange $members [expr {$back + 1}] end] \
      [list [lindex $members $back]]]
  }
  if {[::scan_first_stage [lindex $members end]]} {
    error "scan_stitch: chain [lindex $chain 0] can only end on a synchroniser's first stage"
  }
  lappend fixed [lreplace $chain 4 4 $members]
}
set chains $fixed

# Scan enable to every flop
set enable_net [[::scan_port_net scan_enable] getNet]
foreach chain $chains {
  foreach inst [lindex $chain 4] {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $enable_net
  }
}

# Scan data from the port through each flop to the port
set orphans {}
foreach chain $chains {
  lassign $chain name input output clock members
  set previous [[::scan_port_net $input] getNet]
  foreach inst $members {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      lappend orphans [$pin getNet]
      $pin disconnect
    }
    $pin connect $previous
    set previous [::scan_output_net $inst]
  }
  set port [::scan_port_net $output]
  if {[$port getNet] ne "NULL"} {
    lappend orphans [$port getNet]
    $port disconnect
  }
  $port connect $previous
}

# Port buffers on every chain input and output
# The ports were buffered by global placement before the chains existed, so
# each chain port gets its own buffer here, placed at the pin and legalised
# with the rest of the cells.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
proc ::scan_port_buffer {block master port name core} {
  set inst [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set buffered 0
foreach chain $chains {
  lassign $chain name input output clock members

  set port [::scan_port_net $input]
  set inner [odb::dbNet_create $block "scan_chain_${name}_in"]
  set buffer [::scan_port_buffer $block $buffer_master $port "scan_chain_${name}_input" $core]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm X] connect $inner
  [[lindex $members 0] findITerm SCD] disconnect
  [[lindex $members 0] findITerm SCD] connect $inner

  set port [::scan_port_net $output]
  set outer [$port getNet]
  set last [::scan_output_net [lindex $members end]]
  if {$outer eq $last} {
    $port disconnect
    set outer [odb::dbNet_create $block "scan_chain_${name}_out"]
    $port connect $outer
  }
  set buffer [::scan_port_buffer $block $buffer_master $port "scan_chain_${name}_output" $core]
  [$buffer findITerm A] connect $last
  [$buffer findITerm X] connect $outer
  incr buffered 2
}
puts "scan_stitch: $buffered port buffers"

# Tie cells and nets left without a load
set removed 0
foreach net [lsort -unique $orphans] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach inst $drivers {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}

# Chain file beside the database
set file [open [file join $::env(RESULTS_DIR) 3_scan_chains.txt] w]
foreach chain $chains {
  lassign $chain name input output clock members
  puts $file "chain $name $input $output $clock [llength $members]"
  foreach inst $members {
    puts $file [$inst getName]
  }
  puts $file "end"
  puts "scan_stitch: chain $name from $input to $output on $clock, [llength $members] flops"
}
close $file
puts "scan_stitch: $removed tie cells removed"
