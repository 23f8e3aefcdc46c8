source flow/common.tcl
read_db $::env(TOP_BUILD)/6_final.odb

# one corner a session, since with several loaded every view takes the slow clock-to-output
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty [string map {_slow.lib ""} $::env(TILE_LIB)]_$corner.lib

# the chip's own drivers stand at the ports, so the view takes none from the constraints
rename set_driving_cell ::unused_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/gemm_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(TOP_BUILD)/6_final.spef
write_timing_model -library_name gemm_$corner $::env(TOP_BUILD)/gemm_$corner.lib
