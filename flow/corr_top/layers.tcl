# ============================================================================
# layers.tcl  -  signal layers and global-route capacity of the top
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The top's wiring is sparse (18% of the tracks at global routing) but
# crowds the mouth of the central channel and the strips between the FFT
# banks and the partitions' port rows. At 0.30 on Metal2 and Metal3 and 0.15
# above, 241 gcell edges overflowed there; at the values below, 12 did.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
