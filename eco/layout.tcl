# Version 1.2's functional ECO on version 1.1's routed database
#
# Adds the dropped report count of ring address 0x18 without synthesis:
#   u_result_stream.drops_since_reset[7:0]  a saturating count of the drops
#                                           that the drop counter counts
#   u_status_sync.snapshot[42:35]           its copy in the status snapshot
#   u_status_sync.status_ring[42:35]        the snapshot's ring-side copy
#   u_ring.read_value[7:0]                  0x18 added to the register read
# The cells and nets that the new logic joins are found by their register
# names and ports, never by the names that synthesis gave to gates and nets.
# The new registers take the names that the flow's synthesis of the patched
# RTL gives them, so that equivalence matches them.
#
# No cell of version 1.1 moves or is removed: they are LOCKED while the new
# cells are legalised into the sites of filler cells, and only the fillers
# that a new cell overlaps are removed. Those are written to the record, for
# [frozen]'s except. New registers are scan flops stitched into the chain of
# the register that they follow, and take their clock, reset and scan enable
# from the existing trees, from a net with room under the fanout limit.
#
# Run by ORFS's 'run' target in a FLOW_VARIANT of its own, with
#   ECO_START      the start database and its constraints (in RESULTS_DIR)
#   ECO_CHAINS     the start database's scan chain list
#   ECO_RECORD     a TOML record of what was changed
# It writes eco_routed.odb, for eco/antenna.tcl, and 3_scan_chains.txt with
# the new chain lengths, into RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FRINGE_ROOT) eco place.tcl]
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# The standard cells' fanout limit (default_max_fanout), which binds every
# net, clock leaves too
set ::eco_fanout_limit 8
set ::eco_prefix eco12
set ::eco_count 0
set ::eco_new [list]
set ::eco_buffers [list]

# ---------------------------------------------------------------------------
# Queries

proc ::eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc ::eco_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The output of a register, by the register's name
proc ::eco_q {name} {
  return [::eco_net_of [::eco_inst $name] Q]
}

# The net behind an input port's buffer
proc ::eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  # Besides its buffer, the port's net may hold an antenna diode
  set buffers [lmap iterm [[$bterm getNet] getITerms] {
    if {![::eco_is_buffer [$iterm getInst]]} continue
    $iterm getInst
  }]
  if {[llength $buffers] != 1} {
    error "eco: port $name has no input buffer of its own"
  }
  return [::eco_net_of [lindex $buffers 0] X]
}

proc ::eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::eco_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Every net of the buffer tree that holds a net: up through buffers to the
# root, and down through buffers from there
proc ::eco_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [::eco_driver $net]
    if {$driver eq "" || ![::eco_is_buffer [$driver getInst]]} break
    # A port's own net is never tapped: it would change the port's load
    set up [::eco_net_of [$driver getInst] A]
    if {[llength [$up getBTerms]]} break
    set net $up
  }
  set tree [list $net]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [::eco_is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [lsearch -exact $tree $out] < 0} {
          lappend tree $out
        }
      }
    }
  }
  return $tree
}

# Where a net's driver stands, in microns
proc ::eco_net_place {net} {
  set driver [::eco_driver $net]
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc ::eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ---------------------------------------------------------------------------
# Edits

proc ::eco_cell {master name place {counted 1}} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: a cell $name exists already"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::eco_new $inst
  if {$counted} {
    incr ::eco_count
  }
  return $inst
}

proc ::eco_gate {master place args} {
  set inst [::eco_cell $master "${::eco_prefix}_[format %03d [expr {[llength $::eco_new] + 1}]]" $place]
  foreach {pin net} $args {
    ::eco_connect $inst $pin $net
  }
  return $inst
}

proc ::eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: a net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc ::eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A gate's output, on a net of its own
proc ::eco_out {inst pin name} {
  set net [::eco_net $name]
  ::eco_connect $inst $pin $net
  return $net
}

# A buffer that the fanout limit asks for; it is not counted as the change's
# own logic
proc ::eco_buffer {place input} {
  set name "${::eco_prefix}_[format %03d [expr {[llength $::eco_new] + 1}]]"
  set buffer [::eco_cell sg13g2_buf_2 $name $place 0]
  ::eco_connect $buffer A $input
  lappend ::eco_buffers $name
  return $buffer
}

# A net of the tree that holds NET with room for NEED more loads, the nearest
# to PLACE. Where no net has room for NEED, a buffer at PLACE is driven from
# the nearest net with room for one, and its output is taken.
proc ::eco_tap {net place need} {
  set best ""
  set best_distance 1e9
  set feed ""
  set feed_distance 1e9
  foreach candidate [::eco_tree $net] {
    set room [expr {$::eco_fanout_limit - [::eco_loads $candidate]}]
    set distance [::eco_distance [::eco_net_place $candidate] $place]
    if {$room >= $need && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
    if {$room >= 1 && $distance < $feed_distance} {
      set feed $candidate
      set feed_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$feed ne ""} {
    set buffer [::eco_buffer $place $feed]
    return [::eco_out $buffer X "[$buffer getName]_net"]
  }
  # A tree without room anywhere: the buffer takes the place of one load of
  # the nearest net, the load nearest to PLACE, which it then drives
  if {$need > $::eco_fanout_limit - 1} {
    error "eco: the tree of [$net getName] has no room for $need loads"
  }
  set nearest ""
  set nearest_distance 1e9
  foreach candidate [::eco_tree $net] {
    set distance [::eco_distance [::eco_net_place $candidate] $place]
    if {$distance < $nearest_distance} {
      set nearest $candidate
      set nearest_distance $distance
    }
  }
  set moved ""
  set moved_distance 1e9
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$nearest getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set distance [::eco_distance [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] $place]
    if {$distance < $moved_distance} {
      set moved $iterm
      set moved_distance $distance
    }
  }
  set buffer [::eco_buffer $place $nearest]
  set out [::eco_out $buffer X "[$buffer getName]_net"]
  $moved disconnect
  $moved connect $out
  lappend ::eco_rehomed [list [[$moved getInst] getName]/[[$moved getMTerm] getName] [$nearest getName] [$out getName]]
  return $out
}
set ::eco_rehomed [list]

# ---------------------------------------------------------------------------
# The start: cells, places and pins, for the record and the reroute

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc ::eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [::eco_net_pins $net]
  }
}

# The register that each group of new cells joins, where they are placed
proc ::eco_centre {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [::eco_net_place [::eco_q $name]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

proc ::eco_bits {pattern from to} {
  set names [list]
  for {set i $from} {$i <= $to} {incr i} {
    lappend names [format $pattern $i]
  }
  return $names
}

# Routing layers and capacity as the flow's global route had them
# ECO_DRY=1 makes the edits and placement without routing or writing, to
# try the script in minutes
set ::eco_dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)}]
source $::env(FASTROUTE_TCL)
source [file join $::env(FRINGE_ROOT) flow global_route.tcl]
if {!$::eco_dry} {
  global_route -start_incremental
}

# ---------------------------------------------------------------------------
# Dropped report count: increments on a drop, that is report_done while a
# report is pending, and saturates at 255. Reset by the core reset.

set drop_names [::eco_bits {u_result_stream.drop_count\[%d\]$_DFF_PN0_} 0 7]
set drop_place [::eco_centre $drop_names]
set report_done [::eco_q {u_plane_control.report_done$_DFF_PN0_}]
set pending [::eco_q {u_result_stream.pending$_DFFE_PN0P_}]

set drops [list]
set count [list]
for {set i 0} {$i < 8} {incr i} {
  set flop [::eco_cell sg13g2_sdfrbpq_1 [format {u_result_stream.drops_since_reset\[%d\]$_DFFE_PN0P_} $i] $drop_place]
  lappend drops $flop
  lappend count [::eco_out $flop Q [format {u_result_stream.drops_since_reset\[%d\]} $i]]
}
set low [::eco_gate sg13g2_nand4_1 $drop_place A [lindex $count 0] B [lindex $count 1] C [lindex $count 2] \
           D [lindex $count 3]]
set high [::eco_gate sg13g2_nand4_1 $drop_place A [lindex $count 4] B [lindex $count 5] C [lindex $count 6] \
            D [lindex $count 7]]
set not_full [::eco_gate sg13g2_or2_1 $drop_place A [::eco_out $low Y ${::eco_prefix}_drops_low] \
                B [::eco_out $high Y ${::eco_prefix}_drops_high]]
set counting [::eco_gate sg13g2_and3_1 $drop_place A [::eco_tap $report_done $drop_place 1] \
                B [::eco_tap $pending $drop_place 1] C [::eco_out $not_full X ${::eco_prefix}_drops_not_full]]
set carry [::eco_out $counting X ${::eco_prefix}_drops_carry0]
for {set i 0} {$i < 8} {incr i} {
  if {$i > 0} {
    set stage [::eco_gate sg13g2_and2_1 $drop_place A $carry B [lindex $count [expr {$i - 1}]]]
    set carry [::eco_out $stage X ${::eco_prefix}_drops_carry$i]
  }
  set sum [::eco_gate sg13g2_xor2_1 $drop_place A [lindex $count $i] B $carry]
  ::eco_connect [lindex $drops $i] D [::eco_out $sum X ${::eco_prefix}_drops_next$i]
}

# ---------------------------------------------------------------------------
# Status snapshot, bits 42 to 35: taken with the rest of the snapshot when
# the synchronised request rises and the acknowledge is still low

set snapshot_names [::eco_bits {u_status_sync.snapshot\[%d\]$_DFFE_PN0P_} 27 34]
set snapshot_place [::eco_centre $snapshot_names]
set request_core [::eco_q {u_status_sync.u_snapshot_request_sync.q$_DFF_PN0_}]
set acknowledge [::eco_q {u_status_sync.snapshot_acknowledge$_DFF_PN0_}]
set hold_snapshot [::eco_gate sg13g2_nand2b_1 $snapshot_place A_N [::eco_tap $acknowledge $snapshot_place 1] \
                     B [::eco_tap $request_core $snapshot_place 1]]
set hold_snapshot [::eco_out $hold_snapshot Y ${::eco_prefix}_snapshot_hold]

set snapshots [list]
set snapshot_bits [list]
for {set i 0} {$i < 8} {incr i} {
  set bit [expr {35 + $i}]
  set flop [::eco_cell sg13g2_sdfrbpq_1 [format {u_status_sync.snapshot\[%d\]$_DFFE_PN0P_} $bit] $snapshot_place]
  lappend snapshots $flop
  set q [::eco_out $flop Q [format {u_status_sync.snapshot\[%d\]} $bit]]
  lappend snapshot_bits $q
  set select [::eco_gate sg13g2_mux2_1 $snapshot_place A0 [lindex $count $i] A1 $q S $hold_snapshot]
  ::eco_connect $flop D [::eco_out $select X ${::eco_prefix}_snapshot_next$bit]
}

# ---------------------------------------------------------------------------
# Ring-side status, bits 42 to 35: cleared while the core is in reset, and
# taken from the snapshot when the request meets the synchronised acknowledge

set status_names [::eco_bits {u_status_sync.status_ring\[%d\]$_DFFE_PN0P_} 27 34]
set status_place [::eco_centre $status_names]
set request [::eco_q {u_status_sync.snapshot_request$_DFFE_PN0P_}]
set acknowledge_ring [::eco_q {u_status_sync.u_snapshot_acknowledge_sync.q$_DFF_PN0_}]
set core_running [::eco_q {u_status_sync.u_core_running_sync.q$_DFF_PN0_}]
set take [::eco_gate sg13g2_and2_1 $status_place A [::eco_tap $request $status_place 1] \
            B [::eco_tap $acknowledge_ring $status_place 1]]
set take [::eco_out $take X ${::eco_prefix}_status_take]
set running [::eco_tap $core_running $status_place 8]

set statuses [list]
set status_bits [list]
for {set i 0} {$i < 8} {incr i} {
  set bit [expr {35 + $i}]
  set flop [::eco_cell sg13g2_sdfrbpq_1 [format {u_status_sync.status_ring\[%d\]$_DFFE_PN0P_} $bit] $status_place]
  lappend statuses $flop
  set q [::eco_out $flop Q [format {status_ring\[%d\]} $bit]]
  lappend status_bits $q
  set select [::eco_gate sg13g2_mux2_1 $status_place A0 $q A1 [lindex $snapshot_bits $i] S $take]
  set clear [::eco_gate sg13g2_and2_1 $status_place A $running B [::eco_out $select X ${::eco_prefix}_status_select$bit]]
  ::eco_connect $flop D [::eco_out $clear X ${::eco_prefix}_status_next$bit]
}

# ---------------------------------------------------------------------------
# Register read at 0x18: read_value takes the read data when the packet's
# second byte arrives (in a packet, at position 1, no header, no held restart
# being held or sent). At address 0x18 the old read data is 0, so the new bit
# is ORed into each read_value register's next state.

set read_names [::eco_bits {u_ring.read_value\[%d\]$_DFFE_PN0P_} 0 7]
set read_place [::eco_centre $read_names]
foreach bit {0 1 2 3 4 7} {
  set ring_in($bit) [::eco_tap [::eco_port_net ring_in\[$bit\]] $read_place 1]
}
set no_header [::eco_gate sg13g2_nor4_1 $read_place A $ring_in(7) B $ring_in(2) C $ring_in(1) D $ring_in(0)]
set in_packet [::eco_q {u_ring.in_packet$_DFF_PN0_}]
set address [::eco_gate sg13g2_and3_1 $read_place A $ring_in(4) B $ring_in(3) \
               C [::eco_tap $in_packet $read_place 1]]
set position_one [::eco_gate sg13g2_nor4_1 $read_place \
                    A [::eco_tap [::eco_q {u_ring.position\[2\]$_DFFE_PN0P_}] $read_place 1] \
                    B [::eco_tap [::eco_q {u_ring.position\[1\]$_DFFE_PN0P_}] $read_place 1] \
                    C [::eco_tap [::eco_q {u_ring.holding$_DFFE_PN0N_}] $read_place 1] \
                    D [::eco_tap [::eco_q {u_ring.sending$_DFF_PN0_}] $read_place 1]]
set read_18 [::eco_gate sg13g2_and4_1 $read_place A [::eco_out $no_header Y ${::eco_prefix}_read_no_header] \
               B [::eco_out $address X ${::eco_prefix}_read_address] \
               C [::eco_out $position_one Y ${::eco_prefix}_read_position] \
               D [::eco_tap [::eco_q {u_ring.position\[0\]$_DFFE_PN0P_}] $read_place 1]]
set read_18 [::eco_out $read_18 X ${::eco_prefix}_read_18]
for {set i 0} {$i < 8} {incr i} {
  set flop [::eco_inst [lindex $read_names $i]]
  set old [::eco_net_of $flop D]
  lassign [::eco_net_place [::eco_q [lindex $read_names $i]]] x y
  set merge [::eco_gate sg13g2_a21o_1 [list $x $y] A1 $read_18 A2 [lindex $status_bits $i] B1 $old]
  ::eco_connect $flop D [::eco_out $merge X ${::eco_prefix}_read_next$i]
}

# ---------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers, from the trees of the
# registers that they follow

proc ::eco_like {flops sibling} {
  set sibling [::eco_inst $sibling]
  foreach flop $flops {
    set place [::eco_net_place [::eco_net_of $flop Q]]
    foreach pin {RESET_B SCE} {
      ::eco_connect $flop $pin [::eco_tap [::eco_net_of $sibling $pin] $place 1]
    }
  }
}
::eco_like $drops {u_result_stream.drop_count\[0\]$_DFF_PN0_}
::eco_like $snapshots {u_status_sync.snapshot\[34\]$_DFFE_PN0P_}
::eco_like $statuses {u_status_sync.status_ring\[34\]$_DFFE_PN0P_}

# Clocks are connected once the registers are placed: each takes the
# nearest leaf of its sibling's tree that has room for a sink
proc ::eco_clock {flops clock_pattern} {
  foreach flop $flops {
    set place [::eco_net_place [::eco_net_of $flop Q]]
    set best ""
    set best_distance 1e9
    foreach net [[ord::get_db_block] getNets] {
      if {![string match $clock_pattern [$net getName]]} continue
      if {[::eco_loads $net] >= $::eco_fanout_limit} continue
      set distance [::eco_distance [::eco_net_place $net] $place]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no clock leaf $clock_pattern with room"
    }
    ::eco_connect $flop CLK $best
    lappend ::eco_clock_leaves [list [$flop getName] [$best getName] [format %.1f $best_distance]]
  }
}
set ::eco_clock_leaves [list]

# ---------------------------------------------------------------------------
# Scan: the chain list names registers as the database does, brackets
# escaped. Each group goes into the chain of the register that it follows, after
# that register (before it, where it ends its chain)


set stream [open $::env(ECO_CHAINS)]
set chains [list]
set chain ""
foreach line [split [read $stream] \n] {
  if {$line eq "" || $line eq "end"} continue
  if {[lindex $line 0] eq "chain"} {
    lassign $line - name scan_in scan_out clock length
    lappend chains $name
    set chain_head($name) [list $scan_in $scan_out $clock]
    set chain_flops($name) [list]
    set chain_length($name) $length
    set chain $name
  } else {
    lappend chain_flops($chain) $line
  }
}
close $stream
foreach chain $chains {
  if {[llength $chain_flops($chain)] != $chain_length($chain)} {
    error "eco: chain $chain lists [llength $chain_flops($chain)] flops, not $chain_length($chain)"
  }
}

set ::eco_stitched [list]
proc ::eco_stitch {flops anchor} {
  upvar #0 chains chains chain_flops chain_flops
  foreach chain $chains {
    set index [lsearch -exact $chain_flops($chain) $anchor]
    if {$index >= 0} break
  }
  if {$index < 0} {
    error "eco: $anchor is in no scan chain"
  }
  if {$index == [llength $chain_flops($chain)] - 1} {
    incr index -1
  }
  set next [::eco_inst [lindex $chain_flops($chain) [expr {$index + 1}]]]
  set shift_in [::eco_net_of $next SCD]
  foreach flop $flops {
    ::eco_connect $flop SCD $shift_in
    set shift_in [::eco_net_of $flop Q]
  }
  ::eco_connect $next SCD $shift_in
  set chain_flops($chain) [linsert $chain_flops($chain) [expr {$index + 1}] \
                             {*}[lmap flop $flops {$flop getName}]]
  lappend ::eco_stitched [list $chain [llength $flops] [lindex $chain_flops($chain) $index]]
}
::eco_stitch $drops {u_result_stream.drop_count\[7\]$_DFF_PN0_}
::eco_stitch $snapshots {u_status_sync.snapshot\[34\]$_DFFE_PN0P_}
::eco_stitch $statuses {u_status_sync.status_ring\[34\]$_DFFE_PN0P_}

set stream [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
foreach chain $chains {
  puts $stream "chain $chain [join $chain_head($chain)] [llength $chain_flops($chain)]"
  foreach flop $chain_flops($chain) {
    puts $stream $flop
  }
  puts $stream "end"
}
close $stream

# ---------------------------------------------------------------------------
# Placement: the fillers within 50 um of each new cell's target give way,
# every cell of version 1.1 is LOCKED while the new ones are legalised, and
# the fillers that no new cell overlaps are put back (eco/place.tcl)

set removed_fillers [::eco_room [lmap inst $::eco_new {$inst getLocation}] 50.0]
puts "eco: [dict size $removed_fillers] fillers near the new cells taken out"
::eco_locked $::eco_new detailed_placement

::eco_clock $drops {clknet_leaf_*_core_clk_regs}
::eco_clock $snapshots {clknet_leaf_*_core_clk_regs}
::eco_clock $statuses {clknet_leaf_*_ring_clk}

lassign [::eco_refill $removed_fillers $::eco_new $::eco_prefix] given_way new_fill
puts "eco: [llength $given_way] fillers gave way to new cells, [expr {[dict size $removed_fillers] - [llength $given_way]}]\
  put back, [llength $new_fill] new fill"
global_connect
check_placement -verbose

# No cell of version 1.1 moved
set moved [::eco_moved $before $removed_fillers]
if {[llength $moved]} {
  error "eco: [llength $moved] cells of the start database moved: [lrange $moved 0 9]"
}

# ---------------------------------------------------------------------------
# Routing of every net whose pins changed: the new cells' nets, the old read
# data, and the scan nets that the new registers were stitched into

set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [::eco_net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
if {$::eco_dry} {
  puts "eco: dry run, [llength $::eco_new] new cells, [llength $given_way] fillers given way,\
    [llength $new_fill] new fill; nothing routed or written"
  foreach buffer $::eco_buffers {
    set inst [$block findInst $buffer]
    puts "eco: buffer $buffer from [[::eco_net_of $inst A] getName], [::eco_loads [::eco_net_of $inst X]] loads"
  }
  puts "eco: rehomed $::eco_rehomed"
  puts "eco: clock leaves $::eco_clock_leaves"
  exit
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_layout_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_layout_antennas.log]

write_db $::env(RESULTS_DIR)/eco_routed.odb

# ---------------------------------------------------------------------------
# Record

set stream [open $::env(ECO_RECORD) w]
puts $stream "# Generated by eco/layout.tcl: what the functional ECO changed on version 1.1's database"
puts $stream "# The change's own logic: registers and gates, without buffers and fill"
puts $stream "eco_cells = $::eco_count"
puts $stream "buffers = [llength $::eco_buffers]"
puts $stream "new_fill = [llength $new_fill]"
puts $stream "cells_added = [expr {[llength $::eco_new] + [llength $new_fill]}]"
puts $stream "fillers_given_way = [llength $given_way]"
puts $stream "nets_touched = [dict size $touched]"
puts $stream "antenna_violations_routed = $antenna_violations"
puts $stream "fillers_removed = [::eco_toml_list [lsort $given_way]]"
puts $stream "new_cells = [::eco_toml_list [lmap inst $::eco_new {$inst getName}]]"
puts $stream "# Loads of full nets moved behind a new buffer: pin, old net, new net"
puts $stream "rehomed = [::eco_toml_list [lmap item $::eco_rehomed {join $item { }}]]"
puts $stream ""
foreach stitch $::eco_stitched {
  lassign $stitch chain added after
  puts $stream "\[\[chain\]\]"
  puts $stream "name = [::eco_toml_string $chain]"
  puts $stream "added = $added"
  puts $stream "after = [::eco_toml_string $after]"
  puts $stream "length = [llength $chain_flops($chain)]"
  puts $stream ""
}
foreach leaf $::eco_clock_leaves {
  lassign $leaf flop net distance
  puts $stream "\[\[clock_leaf\]\]"
  puts $stream "register = [::eco_toml_string $flop]"
  puts $stream "net = [::eco_toml_string $net]"
  puts $stream "driver_distance_um = $distance"
  puts $stream "loads = [::eco_loads [$block findNet $net]]"
  puts $stream ""
}
close $stream
puts "eco: $::eco_count cells of the change, [llength $::eco_new] new cells with [llength $::eco_buffers] buffers,\
  [llength $new_fill] new fill, [llength $given_way] fillers given way, $antenna_violations antenna violations"
