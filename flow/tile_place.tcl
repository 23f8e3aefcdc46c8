source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(RESULTS)/2_2_scan.odb
read_constraints constraints/gemm_tile_func.sdc
source $kit_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -timing_driven -routability_driven -density 0.75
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

  # the RTL ties the scan output low, so a buffer from the last flop takes the place of the tie cell;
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

# scan chains
# chain k of clk takes the flops of the k-th quarter of the core from the north edge (MAC rows 2k and
# 2k + 1) and runs west to east to its output on the east edge, and ring_clk has one chain; no chain may
# end on the first stage of a synchronizer (the meta flop of gemm_sync), so such a flop moves one
# place up its chain
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set quarter [expr {double([$core dy]) / $dbu / 4}]
set chains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_port $inst] eq "ring_clk"} {
    dict lappend chains ring $inst
  } else {
    lassign [centre $inst] x y
    dict lappend chains [expr {min(3, int(($core_top - $y) / $quarter))}] $inst
  }
}
set chain_report [open $::env(RESULTS)/scan_chains.txt w]
puts $chain_report [format "%-14s %-14s %6s %s" input output flops polarity]
dict for {chain flops} $chains {
  set flops [chain_order $flops]
  if {[string match *.meta* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }
  if {$chain eq "ring"} {
    set ports {ring_scan_in ring_scan_out}
  } else {
    set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  set length [stitch $flops {*}$ports]
  puts $chain_report [format "%-14s %-14s %6d %s" {*}$ports $length [expr {$length % 2 ? "inverted" : "same"}]]
}
close $chain_report

# repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_flow_rules place

# results
estimate_parasitics -placement
with_output_to_variable results {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
append results "[spare_line [spare_census $block]]\n"
puts $results
set report [open $::env(RESULTS)/3_place.results.txt w]
puts $report $results
close $report
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5
  report_checks -path_delay min -group_path_count 5
}
set report [open $::env(RESULTS)/3_place.paths.txt w]
puts $report $paths
close $report
write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
