# global-route capacity: the first detailed-routing pass of run route_1 left two thirds of its violations on M2 and M3,
# in the dense cell rows, while the global router had used 25% of all tracks; reserving more of M2 and M3 moves
# wiring up to M4 and above before detailed routing. Set here and not in the platform's fastroute script, so that
# placement does not read them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
