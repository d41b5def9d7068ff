read_db $::env(FLOW_DIR)/stitched.odb
source flow/timing.tcl
global_connect

# repair_design leaves a net under case analysis alone, so the scan enable is freed while its tree is built
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# a buffer between each port and its logic; setup repair later runs without buffer removal, so they stay
buffer_ports -buffer_cell $::env(PORT_BUFFER)

repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)

# spares after repair, so that they take the space repair left and the legalisation below places them
source flow/spares.tcl
detailed_placement
source flow/mirror.tcl
mirror_cells [ord::get_db_block]
check_placement -verbose

# every supply pin on the grid after repair
check_power_grid -net VDD
check_power_grid -net VSS

# timing in the functional mode, as the constraints state it
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set report $::env(FLOW_DIR)/place_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(FLOW_DIR)/place.odb
write_def $::env(FLOW_DIR)/place.def
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_DIR)/place.png
