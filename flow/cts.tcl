read_db $::env(FLOW_DIR)/clock_tree.odb

# port budgets follow the tree from here on
set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl
read_constraints -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal

# shift paths need hold repair too, so the scan enable is freed for it; its setup in the functional mode means nothing
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
source flow/mirror.tcl
mirror_cells [ord::get_db_block]
check_placement -verbose

# functional mode at both corners, as the constraints state it
read_constraints -placement
write_timing_report $::env(FLOW_DIR)/cts_timing.rpt
source flow/clock_figures.tcl
write_clock_figures $::env(FLOW_DIR)/cts_clock.txt

write_db $::env(FLOW_DIR)/cts.odb
