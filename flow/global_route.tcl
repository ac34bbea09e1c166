# Clock nets above the leaves stay on M5 to M7, where the trunk and ribs
# were planned and priced.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# The platform holds back a quarter of every layer. The spines overflow
# by a few tracks at the channel mouths with that, while the router
# closes with less held back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
