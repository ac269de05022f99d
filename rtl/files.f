rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_2p_512x32.sv
rtl/station_interface.sv
rtl/fringe_rotator.sv
rtl/lag_delay_line.sv
rtl/lag_product_array.sv
rtl/accumulator_lane.sv
rtl/fft_engine.sv
rtl/bank.sv
rtl/parabolic_fit.sv
rtl/peak_search.sv
rtl/plane_control.sv
rtl/result_stream.sv
rtl/ring_interface.sv
rtl/config_sync.sv
rtl/status_sync.sv
rtl/fringe_engine.sv
