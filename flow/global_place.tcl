read_db $::env(FLOW_DIR)/anchored.odb
source flow/timing.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(FLOW_DIR)/global_place.odb
