# scan inputs into the tiles in func
# Worst setup slack at the slow corner of each scan input port, on one saved stage of the top. Before
# the tree the clocks are ideal; after it they are propagated and the port budgets count from the tree.
source flow/common.tcl
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)
read_db $::env(TOP_BUILD)/$stage.odb
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(TILE_LIB)
set built [expr {$stage ne "3_place"}]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints constraints/gemm_func.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set spef $::env(TOP_BUILD)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires placement
}

set report [open $::env(OUT) w]
puts $report "stage $stage, wires $wires"
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
  set path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  if {[llength $path]} {
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $report [format "%-12s %8.1f  %s" $port [get_property $path slack] $endpoint]
    continue
  }

  # a port whose chain starts on a scan flop of the top has no path in func, where scan_en holds the
  # flop on its data input
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "$port: no timed path and [llength $loads] loads"
  }
  set load [get_full_name $loads]
  puts $report [format "%-12s %8s  %s" $port "untimed" "$load (no path in func)"]
}
close $report
