read_db $::env(FLOW_DIR)/eco.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/drc_tiling.tcl

# fill only: decap added after routing can break spacing to the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# the platform's technology LEF states no antenna rules, so this finds nothing by construction; it is kept so
# that a LEF with rules would be checked
check_antennas -report_file $::env(FLOW_DIR)/final_antenna.rpt

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v

# router's check at two tilings, after the writes
set_thread_count $::env(ROUTE_THREADS)
set agreed [drc_tiling finish $::env(FLOW_DIR)/final_drc]
set_thread_count 4

# markers that both tilings find are left to sign-off's routing and DRC checks rather than stopping the flow
if {[llength $agreed] > 0} {
  puts "finish: WARNING [llength $agreed] DRC markers in $::env(FLOW_DIR)/final_drc.rpt"
}

save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_DIR)/final.png
