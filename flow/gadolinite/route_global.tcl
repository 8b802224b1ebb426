# ============================================================================
# route_global.tcl
# Global routing capacity by layer
# ============================================================================

source $::env(GAD_LIB_DIR)/forwarded.tcl

# Metal2 and Metal3 carry most pin access, so their global capacity is cut
# further than the upper layers'. Detailed routing then finds room near the
# pins and converges in fewer passes. Set here rather than in FASTROUTE_TCL,
# which placement also reads.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# Clock nets keep to the two upper signal layers, whose resistance is a
# quarter of Metal2's, so that the tree's long branches need no repeaters.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $::env(GAD_CLOCK_LAYERS) 0]-[lindex $::env(GAD_CLOCK_LAYERS) end]
