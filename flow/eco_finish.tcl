source flow/common.tcl
source flow/top_lef.tcl
set results $::env(ECO_BUILD)
read_def $results/7_3_splice.def
set block [ord::get_db_block]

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
set report {}

# wiring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas

# timing of the patched layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
with_output_to_variable timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
  }
  report_design_area
}
lappend report $timing
puts [join $report \n]
set file [open $results/6_final.results.txt w]
puts $file [join $report \n]
close $file

# hand-off views
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
write_abstract_lef -bloat_occupied_layers $results/gemm.lef

# free M7 bands in the abstract
# the abstract closes every layer in use over the whole die, so its M7 obstruction is cut into the pieces
# between the bands that the floorplan kept free for the chip's buses
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {![llength $bands]} {
  error "no M7 band found among the floorplan's obstructions"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pieces {}
set left [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_left band_right
  lappend pieces [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double($band_left) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set left $band_right
}
lappend pieces [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set file [open $results/gemm.lef]
set lef [read $file]
close $file
if {![regexp -indices {\n    LAYER M7 ;\n     RECT [^\n]*;\n} $lef found]} {
  error "the abstract has no single M7 obstruction to cut into bands"
}
set lef [string replace $lef [lindex $found 0] [lindex $found 1] "\n    LAYER M7 ;\n[join $pieces \n]\n"]
set file [open $results/gemm.lef w]
puts -nonewline $file $lef
close $file
puts "abstract: M7 closed in [llength $pieces] pieces around [llength $bands] free bands"
