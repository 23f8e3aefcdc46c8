source flow/common.tcl
read_db $::env(TOP_BUILD)/5_2_route.odb

# slow and fast corners
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner kit_corner tile_lib} [list slow SS $::env(TILE_LIB) fast FF $::env(TILE_FAST_LIB)] {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]
    }
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  read_liberty -corner $corner $tile_lib
}
set ::clock_tree_built 1
read_constraints constraints/gemm_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set results $::env(TOP_BUILD)
set block [ord::get_db_block]

# timing on the routed wires
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# memory clocks on the extracted wires
# The clock tree stage aims each memory clock at its lead from estimated wires, and extraction moves
# some of them by up to 8 ps, while the window is 55 to 65 ps before the flop mean. A memory whose lead
# on the routed wires lies more than 2 ps from 60 ps has its clock driver resized to whichever size
# lands it nearest; the resized drivers are placed and routed again below.
source flow/top_clocks.tcl
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles $inst
  }
}
set tile_tree [tile_tree_delay]
set tile_flops [tile_flop_count]
set flop_mean [flop_mean]
set memory_lead 60.0
set retuned 0
foreach driver [$block getInsts] {
  if {![regexp {_macro_clock\d+$} [$driver getName]]} continue
  set pin ""
  foreach load [[[$driver findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      set pin $load
      break
    }
  }
  if {$pin eq ""} {
    error "the memory clock driver [$driver getName] drives no memory"
  }
  set before_lead [expr {$flop_mean - [clock_arrival $pin]}]
  if {abs($before_lead - $memory_lead) > $tolerance} {
    $driver setDoNotTouch 0
    best_size $driver $pin [expr {$flop_mean - $memory_lead}]
    $driver setDoNotTouch 1
    incr retuned
  }
  puts [format "eco: memory clock of %s %.1f ps before the flop mean of %.1f ps, now %.1f ps (%s)" \
    [[$pin getInst] getName] $before_lead $flop_mean [expr {$flop_mean - [clock_arrival $pin]}] [[$driver getMaster] getName]]
}
puts "eco: memory clock drivers resized: $retuned"

# repair
# only new and resized cells may move, so that the rest of the routing stands
source flow/top_seams.tcl
hold_seams $block
global_route -start_incremental

# scan enable tree
# Both modes hold scan_en constant, so no repair sees the slew on its tree, which sign-off judges all
# the same. The case is lifted while slew and load are repaired on the extracted wires.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    if {[lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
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
set changed {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
global_route -end_incremental
puts "eco: $new_cells new cells, [dict size $changed] nets routed again"
check_placement -verbose

if {[dict size $changed]} {
  detailed_route -output_drc $results/5_3_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
release_seams $block
check_antennas

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_eco.spef
}
with_output_to_variable report {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
puts $report
set file [open $results/5_3_eco.results.txt w]
puts $file "eco: $new_cells new cells, [dict size $changed] nets routed again"
puts $file $report
close $file
write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
