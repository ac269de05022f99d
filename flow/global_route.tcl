# Capacity for global routing

# Metal2 carries the cell pin access, so it is derated most to keep the
# detailed router out of crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
