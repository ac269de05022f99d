# Summary of a block for renumber.tcl: what its DEF does not show and the
# later stages read

# The block's own properties (the resizer's sizing limits, the order of the
# port buses), each as kind, name and value
proc ::block_properties {block} {
  set properties {}
  foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    set kind [lindex {String Bool Int Double} [$property getType]]
    if {$kind eq "" || [llength [odb::dbProperty_getProperties $property]] > 0} {
      error "block_summary: property '$name' is of a kind that renumber.tcl does not carry"
    }
    lappend properties [list $kind $name [[odb::db${kind}Property_find $block $name] getValue]]
  }
  return $properties
}

# The block's routing layer range, for signals and for clocks, by the
# setters that make it again
proc ::block_layers {block} {
  set layers {}
  foreach name {MinRoutingLayer MaxRoutingLayer MinLayerForClock MaxLayerForClock} {
    lappend layers set$name [$block get$name]
  }
  return $layers
}

proc ::block_summary {block} {
  set lines {}
  lappend lines "die [[$block getDieArea] ll] [[$block getDieArea] ur]"
  lappend lines "core [[$block getCoreArea] ll] [[$block getCoreArea] ur]"
  foreach {name value} [::block_layers $block] {
    lappend lines "$name $value"
  }
  foreach rule [$block getGlobalConnects] {
    lappend lines "connect [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]"
  }
  set sequential {}
  foreach lib [[$block getDb] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential]} {
        lappend sequential [$master getName]
      }
    }
  }
  lappend lines "sequential masters [lsort $sequential]"
  foreach kind {Insts Nets BTerms Rows Regions Groups Blockages Obstructions} {
    lappend lines "[string tolower $kind] [llength [$block get$kind]]"
  }
  foreach property [::block_properties $block] {
    lappend lines "property $property"
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend lines "dont_touch [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend lines "dont_touch net [$net getName]"
    }
  }
  return [join $lines \n]
}
