# Supply shapes of the final database for scripts/check_em.py, in database units
#   openroad -no_splash -exit scripts/em_shapes.tcl  with EM_ODB, EM_NETS and EM_OUT set

read_db $::env(EM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(EM_OUT) w]
proc line {args} { puts $::out [join $args \t] }
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

line units [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    line layer [$layer getName] [$layer getType] [$layer getRoutingLevel] [$layer getPitch]
  }
}

# Via masters, once each
proc via_master {via kind} {
  if {[info exists ::masters($via)]} { return $::masters($via) }
  set name "$kind:[$via getName]"
  set cut ""
  set cuts {}
  set enclosures {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      set cut [$layer getName]
      lappend cuts [corners $box]
    } else {
      lappend enclosures [list [$layer getName] {*}[corners $box]]
    }
  }
  if {$cut eq ""} { error "via $name has no cut" }
  line viadef $name $cut [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [llength $cuts]
  foreach box $cuts { line cut $name {*}$box }
  foreach box $enclosures { line enclosure $name {*}$box }
  set ::masters($via) $name
  return $name
}

# Special wires and vias
foreach net_name $::env(EM_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL"} {
          set name [via_master $via tech]
        } else {
          set name [via_master [$box getBlockVia] block]
        }
        line via $net_name $name {*}[$box getViaXY] {*}[corners $box]
      } else {
        line wire $net_name [[$box getTechLayer] getName] {*}[corners $box] [$box getWireShapeType]
      }
    }
  }

  # The IR check turns the block pins into wires
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box isVia]} { error "block pin of $net_name holds a via" }
        line wire $net_name [[$box getTechLayer] getName] {*}[corners $box] PIN
      }
    }
  }
}

# Supply pins of placed instances, drawn once per master
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $::env(EM_NETS)} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    if {![info exists drawn($mterm)]} {
      set drawn($mterm) 1
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia]} { error "supply pin [$master getName]/[$mterm getName] holds a via" }
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
          line pinshape [$master getName] [$mterm getName] [$layer getName] {*}[corners $box]
        }
      }
    }
    lappend pins [$mterm getName] [$net getName]
  }
  set class [expr {[$master isBlock] ? "block" : "cell"}]
  line inst [$inst getName] [$master getName] $class [$inst getOrient] {*}[$inst getOrigin] \
      {*}[corners [$inst getBBox]] [$master getWidth] [$master getHeight] {*}$pins
}

close $out
