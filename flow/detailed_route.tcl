read_db $::env(FLOW_DIR)/global_route.odb
set_thread_count $::env(ROUTE_THREADS)

detailed_route -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $::env(FLOW_DIR)/route_drc.rpt -save_guide_updates -verbose 1

write_db $::env(FLOW_DIR)/route.odb
