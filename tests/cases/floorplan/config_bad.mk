export CORNERS = slow
export NUM_CORES = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
