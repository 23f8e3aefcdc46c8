source flow/common.tcl
read_db $::env(TOP_BUILD)/4_cts.odb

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
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set results $::env(TOP_BUILD)
set block [ord::get_db_block]

proc write_results {stage} {
  with_output_to_variable report {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
  }
  puts $report
  set file [open $::env(TOP_BUILD)/$stage.results.txt w]
  puts $file $report
  close $file
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 10
  }
  set file [open $::env(TOP_BUILD)/$stage.paths.txt w]
  puts $file $paths
  close $file
}

# worst setup slack of the paths that do not start at a scan input
# in func the scan inputs of the tile rows run straight into the tiles, where their 445 ps budget and the
# tiles' own setup leave about 130 ps for the wire from the west edge; the gate before detailed routing
# judges the rest of the design by this figure
proc worst_functional_setup {} {
  set worst 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max 0] {
    if {[string match scan_in* [get_full_name [$path startpoint]]]} continue
    set worst [expr {min($worst, [$path slack])}]
  }
  return $worst
}

# seam tracks in the row channel
# the grid's M5 straps cross the 8 um channel between the tile rows, and a B seam wire on a track within
# the wide-metal spacing of a strap (0.072 um) cannot cross it straight on M5; those strap pieces, with
# the vias and pads under them, are taken out inside the channel, and its rows keep the other straps
set dbu [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles $inst
  }
}
set tile_rows [lsort -integer -unique [lmap tile $tiles { [$tile getBBox] yMin }]]
set channel_low [tcl::mathfunc::max {*}[lmap tile $tiles {
  expr {[[$tile getBBox] yMin] == [lindex $tile_rows 0] ? [[$tile getBBox] yMax] : 0}
}]]
set channel_high [lindex $tile_rows end]
set seam_x {}
foreach tile $tiles {
  if {[[$tile getBBox] yMin] != [lindex $tile_rows 0]} continue
  foreach iterm [$tile getITerms] {
    if {[string match b_in_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend seam_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set reach [expr {round(0.072 * $dbu) + round(0.012 * $dbu)}]
set cleared {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} continue
      foreach x $seam_x {
        if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach} {
          lappend straps [list [$box xMin] [$box xMax]]
          odb::dbSBox_destroy $box
          break
        }
      }
    }
    foreach box [$swire getWires] {
      if {[$box yMin] < $channel_low || [$box yMax] > $channel_high || [$box getDX] > 0.3 * $dbu} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach strap $straps {
        if {$centre >= [lindex $strap 0] && $centre <= [lindex $strap 1]} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
    lappend cleared {*}$straps
  }
}
puts "M5 strap pieces taken out of the row channel for [llength $seam_x] B seam tracks: [llength $cleared]"

# the tree's upper nets carry double spacing, and where one drops into the channel to a feed of tile
# row 1 it shuts the neighbouring B track; those nets keep the default rule
set array_low [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
set plain_clock_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high && [$box xMin] >= $array_low} {
      $net setNonDefaultRule NULL
      lappend plain_clock_nets [$net getName]
      break
    }
  }
}
puts "clock nets into the row channel without their spacing rule: $plain_clock_nets"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# seam wires held straight while the rest is routed
source flow/top_seams.tcl
puts "seam nets held as straight special wires: [hold_seams $block]"

# global route
# M7 carries signals between the chip's bands, which stand as obstructions in the floorplan
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $results/5_1_global_route.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -global_routing
write_results 5_1_global_route
write_db $results/5_1_global_route.odb

# detailed routing starts only from a global route without overflow and with timing nearly met
set setup [worst_functional_setup]
set hold [sta::worst_slack -min]
puts [format "global route: setup %.1f ps (scan inputs aside %.1f ps), hold %.1f ps" [sta::worst_slack -max] \
  $setup $hold]
if {$setup < -$::env(ROUTE_SETUP_GATE) || $hold < 0} {
  error [format "global route: setup %.1f ps, hold %.1f ps; detailed routing needs setup above -%s and hold met" \
    $setup $hold $::env(ROUTE_SETUP_GATE)]
}

# detailed route
detailed_route -output_drc $results/5_2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "seam nets released as routed wires: [release_seams $block]"
check_antennas

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route.spef
}
write_results 5_2_route
write_db $results/5_2_route.odb
write_def $results/5_2_route.def
