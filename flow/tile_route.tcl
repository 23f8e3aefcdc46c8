source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/gemm_tile_func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
set results $::env(RESULTS)

proc write_results {stage} {
  with_output_to_variable results {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
  }
  puts $results
  set report [open $::env(RESULTS)/$stage.results.txt w]
  puts $report $results
  close $report
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5
    report_checks -path_delay min -group_path_count 5
  }
  set report [open $::env(RESULTS)/$stage.paths.txt w]
  puts $report $paths
  close $report
}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $results/5_1_global_route.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_flow_rules global_route

estimate_parasitics -global_routing
write_results 5_1_global_route
write_db $results/5_1_global_route.odb

# detailed routing starts only from a global route with timing nearly met, since a miss that large
# would need the cells moved again
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < -$::env(ROUTE_SETUP_GATE) || $hold < 0} {
  error [format "global route: setup %.1f ps, hold %.1f ps; detailed routing needs setup above -%s and hold met" \
    $setup $hold $::env(ROUTE_SETUP_GATE)]
}

# detailed route
detailed_route -output_drc $results/5_2_route.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 0
check_antennas

write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# timing on extracted wires
# extraction comes after the database is written, since it drops the router's patches
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
write_results 5_2_route
