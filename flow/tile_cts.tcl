source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(RESULTS)/3_place.odb
read_constraints constraints/gemm_tile_func.sdc
source $kit_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# port buffers
# sign-off wants a buffer between every port and the logic behind it, and the placed tile has none
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# clock wires
# the kit prices clock wires at 51 ohm/um, a lower layer's figure, while the tree runs on M4 to M6;
# M5's own values give the tree builder the delays that extraction will find
set_wire_rc -clock -layer M5

# clock tree
# the tree is built of LVT buffers, which keep the insertion delay at the flops within 250 ps
set tree_buffers [lmap size {4 8 12f 16f 24} { string cat BUFx${size}_ASAP7_75t_L }]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L {*}$::env(CTS_ARGS)

# port budgets against the built tree
# the constraints are read again once the tree stands, so that the port delays count from the mean
# clock arrival at the registers and not from the ideal clock
set ::clock_tree_built 1
read_constraints constraints/gemm_tile_func.sdc
set_propagated_clock [all_clocks]

# repair on the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_flow_rules cts

# results
estimate_parasitics -placement
with_output_to_variable results {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
  report_design_area
}
puts $results
set report [open $::env(RESULTS)/4_cts.results.txt w]
puts $report $results
close $report
write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
