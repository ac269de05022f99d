# Placement of new cells on a routed database without moving its cells,
# sourced by eco/layout.tcl and eco/antenna.tcl
#
# Fillers near the new cells give way, every other cell is LOCKED while the
# new ones are legalised, and the fillers that no new cell overlaps are put
# back as they were, under their own names. Sites of a filler that gave way
# and that no new cell took get new fill, named PREFIX_fill_N.

# Fillers within WINDOW microns of any of PLACES (points in database units)
# are taken out; their names, masters, places and orientations are returned.
proc ::eco_room {places window} {
  set block [ord::get_db_block]
  set window [expr {round($window * [$block getDbUnitsPerMicron])}]
  set removed [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach place $places {
      if {abs([$box xMin] - [lindex $place 0]) <= $window && abs([$box yMin] - [lindex $place 1]) <= $window} {
        dict set removed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        break
      }
    }
  }
  dict for {name filler} $removed {
    odb::dbInst_destroy [$block findInst $name]
  }
  return $removed
}

# Runs SCRIPT with every placed cell LOCKED, except those of the list FREE,
# and gives each its status back; returns the cells that SCRIPT created.
proc ::eco_locked {free script} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $free $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  uplevel #0 $script
  set created [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    } elseif {[lsearch -exact $free $inst] < 0} {
      lappend created $inst
    }
  }
  return $created
}

# Puts back the fillers of REMOVED that no cell of NEW overlaps, fills what
# is left of the others' sites, and returns the fillers that gave way and the
# new fill cells' names.
proc ::eco_refill {removed new prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set boxes [list]
  foreach inst $new {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set given_way [list]
  dict for {name filler} $removed {
    lassign $filler master location orient
    set lib_master [$db findMaster $master]
    lassign $location x0 y0
    set x1 [expr {$x0 + [$lib_master getWidth]}]
    set y1 [expr {$y0 + [$lib_master getHeight]}]
    set overlap 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend given_way $name
      continue
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
  }

  # Widest fill first; the placer's own filler_placement would not see the
  # fillers put back above
  set fill_masters [lsort -decreasing -integer -index 0 [lmap master $::env(FILL_CELLS) {
    set lib_master [$db findMaster $master]
    list [$lib_master getWidth] $lib_master
  }]]
  set new_fill [list]
  foreach name $given_way {
    lassign [dict get $removed $name] master location orient
    lassign $location x0 y0
    set x1 [expr {$x0 + [[$db findMaster $master] getWidth]}]
    # The filler's span less the new cells in its row
    set spans [list [list $x0 $x1]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 > $y0 || $y0 >= $by1} continue
      set cut [list]
      foreach span $spans {
        lassign $span s0 s1
        if {$bx1 <= $s0 || $s1 <= $bx0} {
          lappend cut $span
          continue
        }
        if {$s0 < $bx0} {
          lappend cut [list $s0 $bx0]
        }
        if {$bx1 < $s1} {
          lappend cut [list $bx1 $s1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span s0 s1
      set x $s0
      foreach fill $fill_masters {
        lassign $fill width lib_master
        while {$x + $width <= $s1} {
          set fill_name "${prefix}_fill_[incr ::eco_fill_count]"
          set inst [odb::dbInst_create $block $lib_master $fill_name]
          $inst setOrient $orient
          $inst setLocation $x $y0
          $inst setPlacementStatus PLACED
          lappend new_fill $fill_name
          incr x $width
        }
      }
      if {$x != $s1} {
        error "eco: a gap of [expr {$s1 - $x}] units at $x $y0 takes no fill cell"
      }
    }
  }
  return [list $given_way $new_fill]
}
set ::eco_fill_count 0

# Cells of the start database (names, masters, places, orientations) that
# are no longer where they were; fillers that gave way are left out
proc ::eco_moved {before removed} {
  set block [ord::get_db_block]
  set moved [list]
  dict for {name was} $before {
    lassign $was master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $removed $name]} {
        lappend moved $name
      }
      continue
    }
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
  }
  return $moved
}

# A TOML string: the database's names hold backslashes
proc ::eco_toml_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc ::eco_toml_list {items} {
  return "\[[join [lmap item $items {::eco_toml_string $item}] {, }]\]"
}
