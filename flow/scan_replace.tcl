# Scan flops in place of plain ones

# scan_replace crashes on IHP once the power grid exists, so it runs here,
# before the grid. Chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set plain_flops 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match sg13g2_df* $cell]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  error "$plain_flops flops have no scan twin after scan_replace"
}
