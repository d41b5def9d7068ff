read_db $::env(FLOW_DIR)/global_route.odb
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $::env(FLOW_DIR)/route_drc.rpt \
  -save_guide_updates -verbose 1

write_db $::env(FLOW_DIR)/route.odb
