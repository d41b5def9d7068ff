read_db $::env(FLOW_DIR)/scan.odb
source flow/timing.tcl
global_connect

# synthesis buffers go, so that repair buffers by placement; one tie cell for each load
remove_buffers
repair_tie_fanout -separation 0 [get_lib_pins */[join $::env(TIE_LOW) /]]
repair_tie_fanout -separation 0 [get_lib_pins */[join $::env(TIE_HIGH) /]]

# a first quadratic placement tells each guide member where it wants to be
global_placement -skip_nesterov_place

write_db $::env(FLOW_DIR)/initial_place.odb
