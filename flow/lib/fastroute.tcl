# the tape SRAMs' read data climbs their pin channels and crosses the east pair
# on M5 and M6, where the platform's derating of 0.25 left global route with
# overflow over the macro; the upper layers keep more of their tracks
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
