# one corner a session: with several loaded, every view would get the slow corner's clock to output
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt $::env(SYNTH_VT) {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$::env(SRF_MACRO).lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$::env(SCRATCHPAD_MACRO).lib
read_db $::env(FLOW_DIR)/final.odb

set name $::env(VIEWS_DIR)/$::env(DESIGN)_[string tolower $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $name.spef
read_spef $name.spef

# write_timing_model counts a port's driving cell into every arc, so this copy of the constraints has none
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/views.sdc

set report $name.timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
source flow/clock_figures.tcl
write_clock_figures $name.clock.txt
source flow/summary.tcl
write_summary $::env(FLOW_DIR)/summary.txt final_[string tolower $corner]

write_timing_model -library_name $::env(DESIGN)_[string tolower $corner] -cell_name $::env(DESIGN) $name.lib
