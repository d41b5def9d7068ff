read_db $::env(FLOW_DIR)/cts.odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

# each routing layer's resistance (kohm/um) and capacitance (fF/um) as the extraction of routed signal nets finds
# them (scripts/rc_correlation.py, runs/correlation.rst)
if {[llength $::env(ROUTE_LAYER_RC)] == 0 || [llength $::env(ROUTE_LAYER_RC)] % 3 != 0} {
  error "ROUTE_LAYER_RC needs a layer, a resistance and a capacitance per layer: '$::env(ROUTE_LAYER_RC)'"
}
foreach {layer r c} $::env(ROUTE_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $r -capacitance $c
}

set summary $::env(FLOW_DIR)/summary.txt
read_constraints -placement
write_summary $summary cts

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_EXTRA_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_DIR)/global_route_congestion.rpt -verbose

read_constraints -global_routing
write_summary $summary groute

# repair on routed estimates, with the routes of changed nets redone
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
# hold buffers may not take setup under the setup target
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/global_route_congestion_repair.rpt

# the closing incremental route lengthens the nets that the repair changed, which took the third pass's worst
# endpoints from +45.2 to +30.2 ps, so a second setup round runs on those routes (runs/global-route.rst)
read_constraints -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
detailed_placement
global_route -end_incremental

read_constraints -global_routing
write_timing_report $::env(FLOW_DIR)/global_route_timing.rpt
write_summary $summary repaired

write_db $::env(FLOW_DIR)/global_route.odb

# detailed routing takes an hour, so it starts only from a nearly met design
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst < -$::env(ROUTE_MAX_SETUP_MISS_PS)} {
  error "setup misses by [format %.1f [expr {-$worst}]] ps after global route, more than $::env(ROUTE_MAX_SETUP_MISS_PS) ps"
}
