# Functional constraints plus a delay on a port that does not exist
source [file join $::env(FRINGE_ROOT) constraints fringe_engine_func.sdc]
set_input_delay 1.0 -clock core_clk [get_ports station_parity]
