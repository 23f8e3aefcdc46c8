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
source flow/spares.tcl

# clock domain of a flop, through the clock gates and buffers ahead of it
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[$net getBTermCount] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# order flops west to east in columns 2 um wide, up one column and down the next
proc chain_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {int($x / 2.0)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# join a chain from its input port through the flops to its output port
proc stitch {flops scan_in scan_out} {
  global block
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $flops {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the RTL ties the scan output low, so a buffer from the last flop takes the place of the tie buffer;
  # its name holds no brackets, which parasitics readers take for a bus index and then miss the cell
  set port_net [[$block findBTerm $scan_out] getNet]
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      odb::dbInst_destroy [$pin getInst]
    }
  }
  set name "[string map {\[ _ \] {}} $scan_out]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set last [[lindex $flops end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  return [llength $flops]
}

# the top's own chains
# The clk flops are cut by height into four chains of equal length, which take the four scan outputs
# in their order from south to north, and the ring_clk flops form one chain. No chain may end on the
# first stage of a synchronizer (the meta flop of gemm_sync), so such a flop moves one place up.
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port $inst] $inst
  }
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  error "scan flops in the clock domains [dict keys $domains], not clk and ring_clk"
}
set by_height [lmap entry [lsort -real -index 0 [lmap inst [dict get $domains clk] {
  list [lindex [centre $inst] 1] $inst
}]] { lindex $entry 1 }]
set outputs [lsort -integer -index 1 [lmap bit {8 9 10 11} {
  set box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
  list $bit [expr {[$box yMin] + [$box yMax]}]
}]]
set count [llength $by_height]
set own_chains {}
foreach output $outputs quarter {0 1 2 3} {
  set bit [lindex $output 0]
  set flops [lrange $by_height [expr {$quarter * $count / 4}] [expr {($quarter + 1) * $count / 4 - 1}]]
  lappend own_chains [list "scan_in\[$bit\]" "scan_out\[$bit\]" $flops]
}
lappend own_chains [list "ring_scan_in\[2\]" "ring_scan_out\[2\]" [dict get $domains ring_clk]]

# chains through the tile rows
# a tile joins each of its scan inputs to its scan output through its own chain, of the length and
# polarity that the tile's flow reported beside its abstract
set tile_chains {}
set tile_report [open [file join [file dirname $::env(TILE_LEF)] scan_chains.txt]]
foreach line [lrange [split [read $tile_report] \n] 1 end] {
  if {[llength $line] == 4} {
    lassign $line input output length polarity
    dict set tile_chains $input [list $output $length [expr {$polarity eq "inverted"}]]
  }
}
close $tile_report

proc through_tiles {scan_in} {
  global block tile_chains
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set inverted 0
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![$pin isInputSignal]} {
        continue
      }
      if {$master eq "gemm_tile"} {
        lassign [dict get $tile_chains [[$pin getMTerm] getName]] output tile_length tile_inverted
        incr length $tile_length
        set inverted [expr {$inverted ^ $tile_inverted}]
        set next [[$inst findITerm $output] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set inverted [expr {$inverted ^ [string match INV* $master]}]
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  set ports [$net getBTerms]
  if {$length == 0 || [llength $ports] != 1} {
    error "the chain from $scan_in passes no tile or ends on net [$net getName], not on a port"
  }
  list [[lindex $ports 0] getName] $length $inverted
}

# stitching and chain report
set chain_report [open $::env(TOP_BUILD)/scan_chains.txt w]
puts $chain_report [format "%-14s %-14s %6s %s" input output flops polarity]
set own_inputs [lmap chain $own_chains { lindex $chain 0 }]
set tile_inputs {}
foreach bterm [$block getBTerms] {
  set scan_in [$bterm getName]
  if {[string match *scan_in* $scan_in] && $scan_in ni $own_inputs} {
    lappend tile_inputs $scan_in
  }
}
foreach scan_in [lsort -dictionary $tile_inputs] {
  lassign [through_tiles $scan_in] scan_out length inverted
  puts $chain_report [format "%-14s %-14s %6d %s" $scan_in $scan_out $length [expr {$inverted ? "inverted" : "same"}]]
}
foreach chain $own_chains {
  lassign $chain scan_in scan_out flops
  set flops [chain_order $flops]
  if {[regexp {(^|\.)meta(\$|$)} [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }
  if {[regexp {(^|\.)meta(\$|$)} [[lindex $flops end] getName]]} {
    error "the chain to $scan_out ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  set length [stitch $flops $scan_in $scan_out]
  puts $chain_report [format "%-14s %-14s %6d %s" $scan_in $scan_out $length [expr {$length % 2 ? "inverted" : "same"}]]
}
close $chain_report

# row channel closed to repair
# The channel between the tile rows keeps its rows for the clock feeds of tile row 1 under a soft
# blockage, which only global placement heeds, so the buffers that repair puts on a long net across the
# array would be legalized into it. A fence with no members over the same area keeps every movable cell
# out until the clock tree stage takes it away.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set fence [odb::dbRegion_create $block row_channel]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbGroup_create $fence row_channel
  }
}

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
  if {[spare_cell $inst]} continue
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
