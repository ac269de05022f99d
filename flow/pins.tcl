# Pins by edge, following the data flow

source [file join $::env(FRINGE_ROOT) flow geometry.tcl]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# station interface on the west edge, at mid height
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -region left:[expr {$middle - 60}]-[expr {$middle + 60}] \
  -pin_names [port_names {station_*}]

# result stream on the east edge, in the channel between the bank rows
set_io_pin_constraint -region right:[expr {$middle_channel_bottom + 20}]-[expr {$middle_channel_top - 20}] \
  -group -order -pin_names [concat [port_names {result_data[*]}] [port_names {result_valid result_ready}]]

# North pins stay west of the macros, because only Metal5 is open over the top
# row and the pins are on Metal2.
set north_end [expr {$west_column - 20}]
set_io_pin_constraint -region top:[expr {$core_left + 20}]-$north_end \
  -pin_names [port_names {core_clk ring_clk core_rst_n ring_rst_n ring_in[*] ring_out[*] scan_*  test_mode}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20 \
  -exclude bottom:* -exclude top:$north_end-$die_width
