# Read a stand-alone SDC back with the hand-off netlist and parasitics only

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(VIEWS_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design fringe_engine

read_sdc $::env(VIEWS_CHECK_SDC)
read_spef $::env(VIEWS_SPEF)

check_setup -verbose
puts "clocks [llength [all_clocks]]"
puts "setup [format %.4f [worst_slack -max]]"
puts "hold [format %.4f [worst_slack -min]]"
