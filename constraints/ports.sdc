# Port budgets by interface, counted from the mean clock arrival

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# station interface, west
set station_inputs [get_ports {station_sample[*] station_valid station_strobe}]
set station_outputs [get_ports {station_lock station_slip}]
set_input_delay {*}$core_outside -max 5.55 $station_inputs
set_input_delay {*}$core_outside -min 0.0 $station_inputs
set_output_delay {*}$core_outside -max 5.55 $station_outputs
set_output_delay {*}$core_outside -min 0.0 $station_outputs

# result stream, east
set_input_delay {*}$core_outside -max 3.84 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 3.84 [get_ports {result_data[*] result_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {result_data[*] result_valid}]

# register ring, north
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out[*]}]

# scan ports, north: 40% of their clock's period in every mode
set core_scan_budget [expr {0.4 * $core_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set core_scan_inputs [get_ports {scan_enable test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports scan_ring_in]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_ring_in]

# scan_enable and test_mode come from the tester and are sampled by both
# domains, so each has its budget on ring_clk as well. Where a mode leaves them
# free, scan_controls.sdc keeps every register to its own clock's budget.
set both_domain_inputs [get_ports {scan_enable test_mode}]
set_input_delay {*}$ring_outside -max $ring_scan_budget -add_delay $both_domain_inputs
set_input_delay {*}$ring_outside -min 0.0 -add_delay $both_domain_inputs
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports scan_ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_ring_out]
