source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(RESULTS)/$::env(SOURCE).odb
set ::clock_tree_built 1
read_constraints constraints/gemm_tile_func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set results $::env(RESULTS)

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires on M1
set fillers [lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]
filler_placement [concat {*}$fillers]
global_connect
check_flow_rules finish

# finished layout
# the database and the DEF are written ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing of the finished layout
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
with_output_to_variable report {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
  }
  report_design_area
}
puts $report
set file [open $results/6_final.results.txt w]
puts $file $report
close $file
