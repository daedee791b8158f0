# ============================================================================
# fastroute.tcl : global routing layers and capacity of ecr_top
# ============================================================================

# The platform keeps a quarter of every layer back for the detailed router.
# The top's last global overflow, after the channel mouths were cleared, was
# one to seven tracks at single gcell edges with free tracks beside them,
# where the pair channels' wires cross over the rings, so a fifth is kept
# back instead. The detailed router then closed with no violations.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
