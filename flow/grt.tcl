# global-route capacity: the first detailed-routing pass of run route_1 left two thirds of its violations on M2 and M3,
# in the dense cell rows, while the global router had used 25% of all tracks; reserving more of M2 and M3 moves
# wiring up to M4 and above before detailed routing. Set here and not in the platform's fastroute script, so that
# placement does not read them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

# the tree builder gives its root nets a non-default rule (double spacing); with it, the global router stopped in the
# re-route after repair with GRT-0183 (heap underflow during 3D maze routing) on such a net, twice in the same place
# (run cts_7f). Clock nets are routed with the default rule instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: non-default rule taken off $ndr_nets nets"
