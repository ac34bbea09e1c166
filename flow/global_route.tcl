# Clock nets above the leaves stay on M5 to M7, where the trunk and ribs
# were planned and priced.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# The platform holds back a quarter of every layer. The spines overflow
# by a few tracks at the channel mouths with that, while the router
# closes with less held back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# The timing repair that follows global routing takes the router's own
# repair arguments too, as the repair after the tree does.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args {*}$::env(SRU_REPAIR_TIMING_ARGS)
  }
}

# The repair after global routing aims 25 ps above zero for setup. Its
# estimates read the clock trunk faster than sign-off's extraction, and the
# worst setup slack fell by 25 ps from this repair to the routed block in
# r27.
set ::env(SETUP_SLACK_MARGIN) 25

# wire estimates for the repair that follows
if {[info exists ::env(SRU_ESTIMATE_TCL)]} {
  source $::env(SRU_ESTIMATE_TCL)
}
