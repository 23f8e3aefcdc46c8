set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock crossings
# the only crossings are single-bit levels into gemm_sync, so each keeps a bound of one clk period
# and no hold check
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# mode
# functional mode holds the scan enable low, and with it the test enable of every clock gate
set_case_analysis 0 [get_ports scan_en_in]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" *]
set_load 5 [all_outputs]

# clk ports
# a seam path between neighbouring tiles has one clk cycle, split equally between the two tiles
set outside [at_mean_arrival clk]
set seam_inputs [get_ports {a_in_data* a_in_parity* a_in_ctrl* b_in_data* b_in_parity* rst_in}]
set seam_outputs [get_ports {a_out_* b_out_* rst_out}]
set_input_delay {*}$outside -max 445 $seam_inputs
set_input_delay {*}$outside -min 0 $seam_inputs
set_output_delay {*}$outside -max 445 $seam_outputs
set_output_delay {*}$outside -min 0 $seam_outputs

# drain and scan hops
# their registers stand at the tile edges, so each tile keeps 35 ps of hold margin inside itself
set hop_inputs [get_ports {drain_in_* scan_in*}]
set hop_outputs [get_ports {drain_out_* scan_out*}]
set_input_delay {*}$outside -max 445 $hop_inputs
set_input_delay {*}$outside -min -27 $hop_inputs
set_output_delay {*}$outside -max 445 $hop_outputs
set_output_delay {*}$outside -min -27 $hop_outputs

# ring_clk ports
# the ring ports take the engine's own ring budget of 4 ns each way, which also leaves 2 ns for the
# ring node's outputs that pass ring_rst_in through gates
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_rst_in ring_back_in_*}]
set ring_outputs [get_ports {ring_out_* ring_rst_out ring_back_out_*}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# ring scan hop
set_input_delay {*}$outside -max 4000 [get_ports ring_scan_in]
set_input_delay {*}$outside -min -27 [get_ports ring_scan_in]
set_output_delay {*}$outside -max 4000 [get_ports ring_scan_out]
set_output_delay {*}$outside -min -27 [get_ports ring_scan_out]
