# Sessions and limits of the timing repair on the routed database, shared by
# the ECO stage (eco.tcl) and the macro clock stage (clock.tcl)

# Limits of the targeted repairs in eco_fixes.tcl: slew and capacitance at
# 85% of the standard cells' 2.5074 ns and 300 fF at the slow corner, the
# buffer that takes a weak driver's wire, and the room that a register needs
# on its own paths before its clock is delayed for a setup miss. One buffer
# of the delay chain gained 0.076 ns at the slow corner on eco-6's database.
# ECO_HOLD_WINDOW is the extracted hold slack below which a macro input gets
# a buffer in a timing round (eco_round.tcl), and below which another round
# follows: a round's resizer can take a macro input as met that the
# extraction of the routed round reads within the window (release-6).
array set ::eco_limits {
  ECO_HOLD_WINDOW 0.02
  ECO_MAX_SLEW 2.13
  ECO_MAX_CAP 0.255
  ECO_SLEW_BUFFER sg13g2_buf_8
  ECO_SKEW_BUFFER sg13g2_buf_1
  ECO_SKEW_STAGES 3
  ECO_SKEW_LAUNCH 0.5
  ECO_SKEW_HOLD 0.4
}
foreach {name value} [array get ::eco_limits] {
  set ::env($name) $value
}

proc ::eco_session {script settings} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::env(FRINGE_ROOT) flow $script] >@ stdout 2>@ stderr
}

proc ::eco_slack {stem} {
  ::eco_session eco_extract.tcl [list ECO_ODB $stem.odb ECO_SPEF $::env(RESULTS_DIR)/$stem.spef \
    ECO_SLACK $::env(RESULTS_DIR)/$stem.slack]
  set stream [open $::env(RESULTS_DIR)/$stem.slack]
  set slack [read $stream]
  close $stream
  return $slack
}

# Whether an extracted slack asks for another timing round: a setup miss, or
# hold within the window
proc ::eco_misses {setup hold} {
  expr {$setup < 0.0 || $hold < $::env(ECO_HOLD_WINDOW)}
}

# Timing rounds, each followed by antenna repair, while the extracted slack of
# stem misses or leaves hold within the window, three at most. Returns the last database's stem
# and prints the slack that it leaves; a miss that the rounds leave is printed
# as such and left to sign-off.
proc ::eco_mend {stem prefix} {
  lassign [::eco_slack $stem] setup hold
  puts "eco: $stem setup $setup ns, hold $hold ns"
  for {set pass 1} {[::eco_misses $setup $hold] && $pass <= 3} {incr pass} {
    if {[catch {::eco_session eco_round.tcl [list ECO_INPUT $stem.odb ECO_SPEF $::env(RESULTS_DIR)/$stem.spef \
                  ECO_OUTPUT ${prefix}_$pass ECO_MODE timing]} message]} {
      puts "eco: mending round $pass stopped, $stem stands: [lindex [split $message \n] end]"
      break
    }
    ::eco_session eco_antenna.tcl [list ECO_INPUT ${prefix}_$pass.odb ECO_OUTPUT ${prefix}_${pass}_antenna]
    set stem ${prefix}_${pass}_antenna
    lassign [::eco_slack $stem] setup hold
    puts "eco: $stem setup $setup ns, hold $hold ns"
  }
  if {$setup < 0.0 || $hold < 0.0} {
    puts "eco: MISS $stem setup $setup ns, hold $hold ns after the mending rounds"
  } elseif {[::eco_misses $setup $hold]} {
    puts "eco: $stem hold $hold ns is met but within the window after the mending rounds"
  }
  return $stem
}
