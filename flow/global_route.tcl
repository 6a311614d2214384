# =========================================================================
#  global_route.tcl                   routing layers and track reserves
# =========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A quarter of every layer is kept back for the detailed router, as the
# platform does, but only a sixth of M6. Over the macros M6 carries every
# horizontal wire to the channels, and at a quarter three gcell edges at
# the lower-left corner of lane 3's profile pair ran one track over.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.15
