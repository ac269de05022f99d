# Final netlists, with and without supply pins

read_db $::env(VIEWS_ODB)

# Fill and other cells without a signal pin stay out of both
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_OUT)/fringe_engine.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_OUT)/fringe_engine_pg.v
