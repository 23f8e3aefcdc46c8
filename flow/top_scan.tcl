read_db $::env(TOP_BUILD)/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops to scan flops
# The kit has a scan twin for each plain flop of either edge. Until the chains are stitched after
# placement, each scan input takes the flop's own output, so no scan pin floats.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
    if {[regexp {^DFF} $name]} {
      lappend kept $name
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${instance_name}_scan_q"]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $instance_name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
if {[llength $kept]} {
  error "flops without a scan twin: [lsort -unique $kept]"
}
global_connect
puts "scan flops: $swapped"

write_db $::env(TOP_BUILD)/2_scan.odb
