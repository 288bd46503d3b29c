# ============================================================================
# layers.tcl  -  signal layers and global-route capacity of the top
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The top's wiring crowds a few corridors (the central channels and the strips
# between the FFT banks and the partitions) and leaves the rest of the spine
# sparse, so Metal2 and Metal3 give up 30% of their capacity rather than the
# partition's 65% and 50%.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
