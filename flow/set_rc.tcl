# Wire parasitics of the estimates, by corner

# Sign-off extracts with the kit's rules and takes 1.12 times the capacitance
# at the slow corner and 0.88 times at the fast one. The platform's estimate
# is nominal, so global routing read 1.5 ns better than the routed layout at
# sign-off. Its per-layer values are applied here at each corner's scaling,
# so that every stage repairs against what sign-off will see.
set ::rc_scaling [dict create slow 1.12 fast 0.88]

rename set_layer_rc platform_set_layer_rc
rename set_wire_rc platform_set_wire_rc
proc set_layer_rc {args} {
  ::scaled_rc platform_set_layer_rc $args
}
proc set_wire_rc {args} {
  ::scaled_rc platform_set_wire_rc $args
}
proc ::scaled_rc {command arguments} {
  set index [lsearch -exact $arguments -capacitance]
  if {![info exists ::env(CORNERS)]} {
    error "set_rc: no CORNERS to scale for"
  }
  foreach corner $::env(CORNERS) {
    set scaled $arguments
    if {$index >= 0 && [dict exists $::rc_scaling $corner]} {
      set value [lindex $arguments [expr {$index + 1}]]
      set scaled [lreplace $arguments [expr {$index + 1}] [expr {$index + 1}] \
        [expr {$value * [dict get $::rc_scaling $corner]}]]
    }
    $command -corner $corner {*}$scaled
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl

rename set_layer_rc {}
rename set_wire_rc {}
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc set_wire_rc
puts "set_rc: capacitance scaled by corner, [join [lmap {corner value} $::rc_scaling {string cat $corner " " $value}] {, }]"
