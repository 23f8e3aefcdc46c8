source flow/common.tcl
read_db $::env(TOP_BUILD)/5_3_eco.odb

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
set results $::env(TOP_BUILD)
set block [ord::get_db_block]
set report {}

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires on M1; each
# threshold flavour needs its own, which carries its implant
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# seam wires
# every net between facing pins of neighbouring tiles must cross its channel as one straight wire on the
# track of its pins; the ring's turns at the array's west and east ends are no such nets
proc faces {upper lower} {
  set first [[$upper getInst] getBBox]
  set second [[$lower getInst] getBBox]
  set first_pin [$upper getBBox]
  set second_pin [$lower getBBox]
  if {[$first xMin] == [$second xMin] && [$first yMin] != [$second yMin]} {
    if {[$first yMin] < [$second yMin]} {
      lassign [list $first $second $first_pin $second_pin] second first second_pin first_pin
    }
    return [expr {[$first_pin yMin] == [$first yMin] && [$second_pin yMax] == [$second yMax]}]
  }
  if {[$first yMin] == [$second yMin] && [$first xMin] != [$second xMin]} {
    if {[$first xMin] > [$second xMin]} {
      lassign [list $first $second $first_pin $second_pin] second first second_pin first_pin
    }
    return [expr {[$first_pin xMax] == [$first xMax] && [$second_pin xMin] == [$second xMin]}]
  }
  return 0
}

set seams 0
set bent {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  if {[lsort -unique [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]] ne "gemm_tile"} continue
  if {![faces {*}$iterms]} continue
  incr seams
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend bent [$net getName]
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set spans {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lappend spans via
    } elseif {[$shape getDX] > [$shape getDY]} {
      lappend spans [list [[$shape getTechLayer] getName] y [$shape yMin] [$shape yMax]]
    } else {
      lappend spans [list [[$shape getTechLayer] getName] x [$shape xMin] [$shape xMax]]
    }
  }
  if {[llength [lsort -unique $spans]] != 1 || [lindex $spans 0] eq "via"} {
    lappend bent [$net getName]
  }
}
lappend report [format "seam nets across a channel: %d, straight %d, bent or unrouted %d %s" $seams \
  [expr {$seams - [llength $bent]}] [llength $bent] $bent]

# timing of the finished layout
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
