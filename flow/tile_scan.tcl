source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(RESULTS)/2_1_floorplan.odb
read_constraints constraints/gemm_tile_func.sdc
source $kit_dir/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# each flop becomes the scan flop of the same size and threshold under the same name, so that names
# still pair in equivalence checks; SE takes scan_en_in, and SI the flop's own QN until the chains
# are stitched after global placement
set scan_enable [[$block findBTerm scan_en_in] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[123])_(ASAP7_75t_[RL])$} [[$inst getMaster] getName] -> plain flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster "[dict get $scan_swap $plain]_$flavour"] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# every flop scanned
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
if {[llength $plain_flops]} {
  error "flops without a scan twin: [join [lrange $plain_flops 0 9] {, }]"
}
puts "scan: $swapped flops swapped"

check_flow_rules scan 0
write_db $::env(RESULTS)/2_2_scan.odb
write_def $::env(RESULTS)/2_2_scan.def
