read_db $::env(TOP_BUILD)/2_scan.odb
source flow/common.tcl
source flow/top_liberty.tcl
read_constraints constraints/gemm_func.sdc
source $platform/setRC.tcl

# The platform bars the weak and scan cells; DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# seams
# A net between two tiles is a straight wire across its channel, so no repair may buffer it.
set seams 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  set masters [lsort -unique [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]]
  if {$masters eq "gemm_tile"} {
    $net setDoNotTouch 1
    incr seams
  }
}
puts "seam nets kept unbuffered: $seams"

# global placement
global_placement -timing_driven -routability_driven -density 0.60

# repair
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# reports
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set vt_counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr vt_counts $flavour
    incr cells
  }
}
dict for {flavour count} $vt_counts {
  puts [format "cells in %s: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_db $::env(TOP_BUILD)/3_place.odb
write_def $::env(TOP_BUILD)/3_place.def
