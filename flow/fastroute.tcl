# Global routing layers and capacity

# Reserve 20% of each layer's tracks for the detailed router, in place of the platform's 25%, because the
# stock setting left a handful of horizontal gcells one track over at the edges of the macro rows.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
