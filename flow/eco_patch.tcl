source flow/common.tcl
source flow/spare_cells.tcl
read_db $::env(START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_BUILD)
set report {}

# names as the netlist gives them, without the database's escapes
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc find_inst {pattern} {
  global block
  set found [lmap inst [$block getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "patch: [llength $found] instances match $pattern"
  }
  lindex $found 0
}

proc buffer_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "patch: net [$net getName] has no driver"
}

proc input_nets {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }
}

# the first gate ahead of a net, through repair buffers
proc logic_driver {net} {
  set iterm [driver $net]
  while {[buffer_cell [$iterm getInst]]} {
    set net [lindex [input_nets [$iterm getInst]] 0]
    set iterm [driver $net]
  }
  return $iterm
}

# registers in the fan-in of a net, up to a depth of gates
proc fanin_registers {net depth} {
  set iterm [driver $net]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [plain_name $inst]]
  }
  if {$depth == 0} {
    return {}
  }
  set registers {}
  foreach input [input_nets $inst] {
    lappend registers {*}[fanin_registers $input [expr {$depth - 1}]]
  }
  lsort -unique $registers
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
  global dbu
  format "(%.3f, %.3f)" [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]
}

# access address of node 0
# the registers give their complement on QN
foreach bit {0 1 2 3} {
  set register [find_inst "u_top_ring.u_node.access_address\\\[$bit\\\]*"]
  set address_n($bit) [[$register findITerm QN] getNet]
  lappend anchors [place_of $register]
}

# response bits 8 and 1 toward tile (0, 0)
# read data of node 0 has bit 8 low at every address, so bit 8 of the response is the flit bit
# masked by the access, and that mask is the node's access strobe
set tile [find_inst u_tile_0_0]
foreach bit {8 1} {
  set gate [logic_driver [[$tile findITerm "ring_in_data\[$bit\]"] getNet]]
  set response($bit) [$gate getNet]
  lappend anchors [place_of [$gate getInst]]
}
set access {}
foreach net [input_nets [[driver $response(8)] getInst]] {
  set registers [fanin_registers $net 5]
  if {[lsearch -glob $registers "u_top_ring.u_node.flit\\\[8\\\]*"] >= 0} continue
  foreach name {flit_valid data_phase target} {
    if {[lsearch -glob $registers "u_top_ring.u_node.$name*"] < 0} {
      error "patch: [$net getName] at bit 8 of the response does not come from u_node.$name"
    }
  }
  lappend access $net
}
if {[llength $access] != 1} {
  error "patch: [llength $access] access strobes found at bit 8 of the response"
}
lappend anchors [place_of [[driver $access] getInst]]
lappend report "access strobe [$access getName], response bit 8 [$response(8) getName], bit 1 [$response(1) getName]"

# spare group nearest the node
# only a group whose gates are all still tied and open is taken
set sum_x 0
set sum_y 0
foreach point $anchors {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set anchor [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+_\d+)$} [$inst getName] -> group kind]} {
    dict set groups $group $kind $inst
  }
}
set best {}
dict for {group members} $groups {
  set free 1
  set sum_x 0
  set sum_y 0
  dict for {kind inst} $members {
    set tie [$block findNet spare_${group}_low]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    lassign [place_of $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {!$free} continue
  set x [expr {$sum_x / [dict size $members]}]
  set y [expr {$sum_y / [dict size $members]}]
  set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
  if {![llength $best] || $distance < [lindex $best 1]} {
    set best [list $group $distance]
  }
}
lassign $best group distance
lappend report [format "spare group %s, %.1f um from the node's centre %s" $group [expr {double($distance) / $dbu}] \
  [microns $anchor]]

# new nets
proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# old responses end on the patch, and the patch drives their loads
foreach bit {8 1} {
  set out($bit) [new_net revision_response_$bit]
  foreach iterm [$response($bit) getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out($bit)
    }
  }
  foreach bterm [$response($bit) getBTerms] {
    error "patch: response bit $bit reaches a port"
  }
}
foreach name {address_high address_low_idle select_low address_2 bit_1_or_2_n bit_1_or_2} {
  set patch_net($name) [new_net revision_$name]
}

# patch gates
# select_low = access and address bits 3, 1 and 0 low; REVISION 0x0102 sets response bits 8 and 1
# when select_low and address bit 2 are high
set gates [list \
  nand2_0 [list A $address_n(3) B $address_n(1) Y $patch_net(address_high)] \
  nand2_1 [list A $address_n(0) B $access Y $patch_net(address_low_idle)] \
  nor2_0 [list A $patch_net(address_high) B $patch_net(address_low_idle) Y $patch_net(select_low)] \
  inv_0 [list A $address_n(2) Y $patch_net(address_2)] \
  ao21_0 [list A1 $patch_net(select_low) A2 $patch_net(address_2) B $response(8) Y $out(8)] \
  nor2_1 [list A $response(1) B $patch_net(address_2) Y $patch_net(bit_1_or_2_n)] \
  inv_1 [list A $patch_net(bit_1_or_2_n) Y $patch_net(bit_1_or_2)] \
  oa21_0 [list A1 $response(1) A2 $patch_net(select_low) B $patch_net(bit_1_or_2) Y $out(1)] \
]
set tie [$block findNet spare_${group}_low]
$tie setDoNotTouch 0
foreach {kind pins} $gates {
  set inst [dict get $groups $group $kind]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
  lappend report [format "  %-22s %-22s %s" [$inst getName] [[$inst getMaster] getName] [microns [place_of $inst]]]
}
$tie setDoNotTouch 1

# nets to route again
# Nets that only gained a pin keep their wires, and the router adds a branch. The tie net loses its
# wires. A response net whose wire climbs above M4 keeps it, and the wire is cut later so that its
# upper metal stays and the part at the moved loads goes to the new net; a lower one is routed anew.
set changed [list $tie $access $response(8) $response(1) $out(8) $out(1)]
foreach bit {0 1 2 3} {
  lappend changed $address_n($bit)
}
foreach name [array names patch_net] {
  lappend changed $patch_net($name)
}
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net isSpecial] || [$net isDoNotTouch] && $net ne $tie} {
    error "patch: net [$net getName] is special or untouchable"
  }
}

proc upper_metal {wire} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 4} {
      return 1
    }
  }
  return 0
}

set cuts {}
if {[$tie getWire] ne "NULL"} {
  odb::dbWire_destroy [$tie getWire]
}
foreach bit {8 1} {
  set wire [$response($bit) getWire]
  if {[upper_metal $wire]} {
    set load [lindex [lmap iterm [$out($bit) getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
    lassign [place_of $load] x y
    lappend cuts [list [$response($bit) getName] [$out($bit) getName] $x $y]
  } else {
    odb::dbWire_destroy $wire
  }
}
set file [open $results/cut_nets.txt w]
foreach cut $cuts {
  puts $file [join $cut " "]
}
close $file
lappend report "response nets cut to keep their upper metal: [llength $cuts]"
# region of the changed nets' pins, for the pictures
set region {}
foreach net $changed {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set file [open $results/region.txt w]
puts $file [format "%.3f,%.3f,%.3f,%.3f" [expr {[tcl::mathfunc::min {*}[lmap box $region { lindex $box 0 }]] / double($dbu) - 3}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $region { lindex $box 1 }]] / double($dbu) - 3}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $region { lindex $box 2 }]] / double($dbu) + 3}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $region { lindex $box 3 }]] / double($dbu) + 3}]]
close $file

set file [open $results/changed_nets.txt w]
puts $file [join [lsort [lmap net $changed { $net getName }]] \n]
close $file
lappend report "nets to route: [llength $changed]"
puts [join $report \n]
set file [open $results/7_1_patch.txt w]
puts $file [join $report \n]
close $file

write_db $results/7_1_patch.odb
write_def $results/7_1_patch.def
