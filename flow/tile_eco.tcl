source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_constraints constraints/gemm_tile_func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
set results $::env(RESULTS)
set block [ord::get_db_block]

# timing on the routed wires
read_spef $results/5_2_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# hold is repaired again on the extracted wires, to the margin that the earlier stages kept on estimates;
# only new and resized cells may move, so that the rest of the routing stands
global_route -start_incremental
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the changed cells
# a net is routed again where one of its cells is new, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental
check_flow_rules eco

detailed_route -output_drc $results/5_3_eco.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 0
check_antennas

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

# timing on extracted wires
# extraction comes after the database is written, since it drops the router's patches
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
with_output_to_variable report {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
puts $report
set file [open $results/5_3_eco.results.txt w]
puts $file $report
close $file
