read_db $::env(TOP_BUILD)/2_scan.odb
source flow/common.tcl
source flow/top_liberty.tcl
read_constraints constraints/gemm_func.sdc
source $platform/setRC.tcl

# The platform bars the weak and scan cells; DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# memory pins on M4 tracks
# the memories' M4 pins lie 0.012 um above multiples of 0.048 um from their origin, so the router reaches
# them only from an origin on that grid, while the floorplan puts the origins on rows; each memory moves
# at most 0.036 um to the nearest such origin inside the core, which keeps the grid's vias on its pins
set m4_pitch 0.048
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "gemm_tile"} continue
  lassign [$inst getLocation] x y
  set pitch [expr {round($m4_pitch * $dbu)}]
  set snapped [expr {round(double($y) / $pitch) * $pitch}]
  if {$snapped < $core_bottom} {
    incr snapped $pitch
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $snapped
  $inst setPlacementStatus FIRM
}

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
