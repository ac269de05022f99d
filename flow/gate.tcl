# Constraints, placement and supplies of the placed database

read_db $::env(GATE_ODB)
define_corners slow fast
foreach lib $::env(GATE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(GATE_FAST_LIBS) {
  read_liberty -corner fast $lib
}

puts "GATE begin sdc"
read_sdc $::env(GATE_SDC)
puts "GATE end sdc"

puts "GATE begin check_setup"
check_setup -verbose
puts "GATE end check_setup"

if {[catch {check_placement -verbose} message]} {
  puts "GATE FAIL placement: $message"
}

# Every supply pin of every instance must be on a supply net.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr floating
      if {$floating <= 5} {
        puts "GATE FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts "GATE supply pins unconnected: $floating"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "GATE FAIL grid: $net $message"
  }
}
puts "GATE done"
