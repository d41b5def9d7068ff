# vc_cluster scan shift mode; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan shift: every clock gate passes the clock through its test enable
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their delays carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# north edge: sequencer
set clk_reference [at_mean_arrival clk]
set north_inputs [get_ports {seq_instr[*] seq_imm[*] seq_stall rst_n}]
set_input_delay {*}$clk_reference -max 4000 $north_inputs
set_input_delay {*}$clk_reference -min 0 $north_inputs
set_output_delay {*}$clk_reference -max 4000 [get_ports seq_stall_req]
set_output_delay {*}$clk_reference -min 0 [get_ports seq_stall_req]

# east edge: exchange network
set_input_delay {*}$clk_reference -max 4000 [get_ports {xch_in[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {xch_in[*]}]
set_output_delay {*}$clk_reference -max 4000 [get_ports {xch_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {xch_out[*]}]

# south edge: stream link
set link_inputs [get_ports {link_in_data[*] link_in_stream link_in_valid link_out_ready}]
set link_outputs [get_ports {link_in_ready[*] link_out_data[*] link_out_stream link_out_valid}]
set_input_delay {*}$clk_reference -max 4000 $link_inputs
set_input_delay {*}$clk_reference -min 0 $link_inputs
set_output_delay {*}$clk_reference -max 4000 $link_outputs
set_output_delay {*}$clk_reference -min 0 $link_outputs

# west edge: control ring
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_op[*] ring_in_cluster[*] ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_op[*] ring_out_cluster[*] ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_reference -max 4000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# west edge: scan ports, eight chains on clk and one on ring_clk
set scan_core_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max 4000 [concat $scan_core_ports [get_ports scan_en]]
set_input_delay {*}$clk_reference -min 0 [concat $scan_core_ports [get_ports scan_en]]
set_output_delay {*}$clk_reference -max 4000 $scan_core_outputs
set_output_delay {*}$clk_reference -min 0 $scan_core_outputs
set_input_delay {*}$ring_reference -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[8]}]

# ring and core crossings
# ring_clk and clk are asynchronous. Every crossing is a request or acknowledge
# through a two-stage synchronizer, or held data that the synchronized request
# or acknowledge qualifies, so each path is bounded by one clk period of this mode and
# exempt from hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# hold between asynchronous clocks has no meaning; the bound above stays
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
