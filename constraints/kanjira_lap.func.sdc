# times in ps, loads in fF

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en is held low in functional operation, so every scan flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they take twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# probe and agu ports
set_input_delay {*}$core -max 590 [get_ports {prb_valid prb_addr prb_size prb_tag}]
set_input_delay {*}$core -min 0 [get_ports {prb_valid prb_addr prb_size prb_tag}]
set_output_delay {*}$core -max 530 [get_ports {prb_hit prb_data}]
set_output_delay {*}$core -min 0 [get_ports {prb_hit prb_data}]
set_input_delay {*}$core -max 640 [get_ports {agu_valid agu_addr}]
set_input_delay {*}$core -min 0 [get_ports {agu_valid agu_addr}]

# fill ports
set_input_delay {*}$core -max 470 [get_ports {fill_req_ready fill_rsp_valid fill_rsp_id fill_rsp_data fill_rsp_error fill_idle}]
set_input_delay {*}$core -min 0 [get_ports {fill_req_ready fill_rsp_valid fill_rsp_id fill_rsp_data fill_rsp_error fill_idle}]
set_output_delay {*}$core -max 470 [get_ports {fill_req_valid fill_req_addr fill_req_id fill_rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {fill_req_valid fill_req_addr fill_req_id fill_rsp_ready}]

# store and invalidation ports
set_input_delay {*}$core -max 530 [get_ports {st_valid st_addr st_size inv_valid inv_addr inv_flush}]
set_input_delay {*}$core -min 0 [get_ports {st_valid st_addr st_size inv_valid inv_addr inv_flush}]

# rename and retire ports
set_input_delay {*}$core -max 590 [get_ports {ren_valid ren_pc}]
set_input_delay {*}$core -min 0 [get_ports {ren_valid ren_pc}]
set_output_delay {*}$core -max 590 [get_ports {ren_pred_valid ren_pred_addr ren_pred_tag}]
set_output_delay {*}$core -min 0 [get_ports {ren_pred_valid ren_pred_addr ren_pred_tag}]
set_input_delay {*}$core -max 420 [get_ports {ret_valid ret_pc ret_addr}]
set_input_delay {*}$core -min 0 [get_ports {ret_valid ret_pc ret_addr}]

# ring ports
# neighbouring ring nodes are register to register, so each side of the boundary takes half the ring period
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data}]

# scan ports
# the scan network outside is registered at both ends of every chain, so each side takes half the chain's clock period
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 588 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 588 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# asynchronous resets
# rst_n and ring_rst_n only enter two-flop synchronizers, so they are bounded to one period of their own clock and have no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# clk and ring_clk are asynchronous, so every crossing path is bounded to one core period and has no hold check
# the core takes the configuration word two cycles after its synchronized request and the ring takes the snapshot
# one ring cycle after its synchronized acknowledge, which leaves each held word a further period for clock skew
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
