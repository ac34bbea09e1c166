# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is characterized at the typical corner only, so its delays
# carry twice the variation margin of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# shift mode: every scan flop takes its scan input and the SRAMs are idle
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {fill* probe* evict*}]

source /opt/signoff/sdc.tcl

# clk: functional ports and scan chains 0 to 10
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {lookup* replay* fill* probe* evict* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports -filter "direction == output" {lookup* replay* fill* probe* evict* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# reg_clk: register port and scan chain 11
set register_edge [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[11]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[11]}]
set_input_delay {*}$register_edge -max 5000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 5000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# rst_n asserts asynchronously and is released through a two-flop
# synchronizer. Its assertion must reach the synchronizer and, through it,
# clear every ready and valid output within one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]

# removal at the rst_n synchronizer is covered by its second stage
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is synchronized in the same way and clears reg_ack within one
# reg_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]

# removal at the reg_rst_n synchronizer is covered by its second stage
set_false_path -hold -from [get_ports reg_rst_n]

# The request level and CTRL bits enter clk through two-flop synchronizers,
# and the transfer fields hold still from before the request rises until it
# falls. One clk period bounds their skew against the synchronized request.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# the reg_clk to clk crossing has no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge level enters reg_clk through a two-flop synchronizer, and
# the read data holds still while it is high. One clk period bounds the data
# against the acknowledge.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# the clk to reg_clk crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
