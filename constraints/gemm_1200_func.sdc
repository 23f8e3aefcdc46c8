# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is tied low by the tester in functional operation, so the scan multiplexers are held on their data inputs
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# operand stream
set_input_delay {*}$core_clock -max 445 [get_ports {op_tdata[*] op_tvalid op_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {op_tdata[*] op_tvalid op_tlast}]
set_output_delay {*}$core_clock -max 445 [get_ports op_tready]
set_output_delay {*}$core_clock -min 0 [get_ports op_tready]

# result stream
set_output_delay {*}$core_clock -max 355 [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_input_delay {*}$core_clock -max 355 [get_ports res_tready]
set_input_delay {*}$core_clock -min 0 [get_ports res_tready]

# register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan ports
# in func scan_en is low, so the scan inputs reach only the unselected inputs of the chains' first scan
# multiplexers and carry no data; their budget is the engine's own, and they take that of the west
# edge where they enter, the result stream's 355 ps, in place of the operand stream's 445 ps
# The scan outputs carry no data in func either, and the top's own chains leave by the east edge from
# registers in the west leg, so they take the same 355 ps.
set_input_delay {*}$core_clock -max 355 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_scan_in[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_scan_in[*]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_scan_out[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_scan_out[*]}]

# asynchronous resets
# rst_n and ring_rst_n are asynchronous and go straight into two-flop synchronizers, so their wires are
# bounded to one clk period and their hold is not checked
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# clk and ring_clk are asynchronous and only single-bit levels cross between them, each into a two-flop
# synchronizer, so every crossing is bounded to one clk period instead of being timed between the clocks
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
