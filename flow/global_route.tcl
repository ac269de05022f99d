# Capacity for global routing

# Metal2 carries the cell pin access, so it is derated most to keep the
# detailed router out of crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global routing without the detailed router's pin access. With it, the
# repair after global routing legalised its own buffers, the incremental pin
# access then looked for a moved cell that it no longer held, and the stage
# stopped (DRT-9419). Global routing then reaches each pin from the cell's
# LEF; the detailed router computes its own pin access in any case.
if {[info commands ::pin_access] ne "" && [info commands ::orfs_pin_access] eq ""} {
  rename ::pin_access ::orfs_pin_access
  proc ::pin_access {args} {
    puts "global_route: pin access left to the detailed router"
  }
}
