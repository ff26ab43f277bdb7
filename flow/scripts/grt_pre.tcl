# The detailed router reaches the M1 pins from M2 and M3, so the global route
# leaves it half of M2 and 60% of M3, and takes M4 to M7 almost whole.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.1
