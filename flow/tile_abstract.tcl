source flow/common.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
foreach lib [dict get $corner_libs [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(SOURCE).odb

# timing view
# the constraints are read without their driving cells: the top's own cells drive the tile's pins, and
# a driver counted here would be counted again at the top
# a routed tile is timed on its clock tree and on the extraction that the finish stage wrote beside it
set parasitics $::env(RESULTS)/$::env(SOURCE).spef
set routed [file exists $parasitics]
set ::clock_tree_built $routed
rename set_driving_cell ::unused_set_driving_cell
proc set_driving_cell {args} {}
read_constraints constraints/gemm_tile_func.sdc
source $kit_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name gemm_tile_$corner $::env(RESULTS)/gemm_tile_$corner.lib

# layout view
# each layer that the tile uses is closed over its whole area but for the pins, so the top routes over
# the tile on M7 alone
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/gemm_tile.lef
}
