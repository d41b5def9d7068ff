source flow/libraries.tcl
read_corner_liberty SS
read_db $::env(FLOW_DIR)/global_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
  error "no global routes in $::env(FLOW_DIR)/global_route.odb"
}
# fitted layer values unless the platform's own are asked for
if {$::env(LAYER_RC) ne "platform"} {
  foreach {layer r c} $::env(ROUTE_LAYER_RC) {
    set_layer_rc -layer $layer -resistance $r -capacitance $c
  }
}
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
if {![file exists $::env(ESTIMATE_SPEF)]} {
  error "no estimate written to $::env(ESTIMATE_SPEF)"
}
