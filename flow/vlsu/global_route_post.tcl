# ============================================================================
# global_route_post.tcl : routing layers back to M7 for detailed routing
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M8 0.0
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.25
}
