lassign $argv mode top sdc out_dir
set boxes [lrange $argv 4 end]
source flow/common.tcl

set_thread_count $::env(THREADS)

# libraries
# the slow corner sets the time unit (ps); macros and hardened blocks come last
foreach lib $libs_slow {
  read_liberty $lib
}
set box_libs {}
foreach box $boxes {
  if {[file exists build/$box/${box}_slow.lib]} {
    lappend box_libs build/$box/${box}_slow.lib
  }
}
if {$top eq "gemm"} {
  foreach lib [concat $macro_libs $box_libs] {
    read_liberty $lib
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_dont_use $dont_use

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources [concat rtl/gemm_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/gemm_pkg.sv]]]
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# the netlist is flat, and the count by unit comes from a second build that keeps module borders but
# optimises across them, since flat gates carry no module in their names
if {$mode eq "units"} {
  set_keep_hierarchy -all -across
}
link_design

# instantiated clock gates stay, also where an enable turns out constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# clock gates on the enables that the RTL already has
# each gate holds whole words, so the tree builder sees few and large gated nets
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(GATE_MIN_BITS) -max_bits $::env(GATE_MAX_BITS)

if {$mode eq "netlist"} {
  synthesize -stages $out_dir/${top}_stages
  report_results > $out_dir/$top.results.txt
  report_cell_usage > $out_dir/$top.cells.txt
  write_netlist $out_dir/$top.v
  exit
}
synthesize

# cells per unit
# a unit is the module instance that holds a cell, with indexes of generated blocks taken together
set per_unit {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set cut [string last / $name]
  set unit [expr {$cut > 0 ? [string range $name 0 [expr {$cut - 1}]] : "(own logic)"}]
  regsub -all {\[\d+\]} $unit {[*]} unit
  dict incr per_unit $unit
}
set report [open $out_dir/$top.units.txt w]
set total 0
foreach unit [lsort [dict keys $per_unit]] {
  puts $report [format "%-48s %8d" $unit [dict get $per_unit $unit]]
  incr total [dict get $per_unit $unit]
}
puts $report [format "%-48s %8d" total $total]
close $report
