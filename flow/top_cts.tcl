source flow/common.tcl
read_db $::env(TOP_BUILD)/3_place.odb

# slow and fast corners
# the memories have one typical view, which stands at both corners under its 10% derate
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
read_constraints constraints/gemm_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}

proc note {line} {
  puts $line
  lappend ::results $line
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
source flow/top_clocks.tcl

# clock wires
# the kit prices clock wires at a lower layer's resistance, while the tree runs on M4 to M7; M5's own
# values give the tree builder the delays that extraction will find
set_wire_rc -clock -layer M5

# memory clocks off the tree
# the tree builder would put the 14 memories on a macro tree of their own, clocked apart from their
# registers; their clock pins leave the net here and join the register tree once it is built
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "gemm_tile"} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
note "memory clock pins taken off the tree: [llength $memory_pins]"

# row channel opened for the clock feeds alone
# the fence over the channel between the tile rows goes while the feeds are placed, which then stay
# fixed, and comes back, so no tree, repair or hold buffer is legalized into the channel
set fence [$block findRegion row_channel]
if {$fence eq "NULL"} {
  error "no fence row_channel over the channel between the tile rows"
}
set fence_box [lindex [$fence getBoundaries] 0]
set fence_box [list [$fence_box xMin] [$fence_box yMin] [$fence_box xMax] [$fence_box yMax]]
odb::dbRegion_destroy $fence

# tile clock feeds
# every tile clock pin gets a buffer of its own just north of it, row 0 in the strip above the array and
# row 1 in the 8 um channel between the rows, so no tree wire runs down the column channels, which hold
# no rows
set feed_cell BUFx6f_ASAP7_75t_L
set feeds {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles $inst
  }
}
foreach tile $tiles {
  foreach pin {clk ring_clk} {
    set iterm [$tile findITerm $pin]
    lassign [centre_of [$iterm getBBox]] x y
    set location [list [expr {double($x) / $dbu}] [expr {double([[$tile getBBox] yMax]) / $dbu + 0.4}]]
    set name [$tile getName]_${pin}_feed
    insert_buffer -buffer_cell $feed_cell -load_pins [list [pin_of $iterm]] -location $location \
      -buffer_name $name -net_name $name
    lappend feeds $iterm
  }
}
detailed_placement
foreach iterm $feeds {
  [[[$iterm getNet] getFirstOutput] getInst] setPlacementStatus FIRM
}
set fence [odb::dbRegion_create $block row_channel]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence {*}$fence_box
odb::dbGroup_create $fence row_channel

# clock trunk
# The clock enters at the north edge, above the feeder gap, while the sinks lie around the middle of
# the die's height, with the farthest in its southwest corner. A BUFx24 in the feeder gap at the
# middle of the height takes every load of the clock port, so the tree grows from there and not from
# the edge; the trunk from the port down to it is one wire of about 100 um.
set trunk_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_loads [pin_of $iterm]
  }
}
set die [$block getDieArea]
set trunk_x [expr {([lindex [centre_of [[$block findBTerm clk] getBBox]] 0]) / double($dbu)}]
set trunk_y [expr {([$die yMax] + [$die yMin]) / 2.0 / $dbu}]
set trunk [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $trunk_loads \
  -location [list $trunk_x $trunk_y] -buffer_name clk_trunk -net_name clk_trunk]]
detailed_placement
$trunk setPlacementStatus FIRM
note [format "clock trunk: %d loads from (%.1f, %.1f)" [llength $trunk_loads] $trunk_x $trunk_y]

# clock tree
# LVT buffers keep the insertion delay to the tile pins within 300 ps
set tree_buffers [lmap size {4 8 12f 16f 24} { string cat BUFx${size}_ASAP7_75t_L }]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tile_tree [tile_tree_delay]
set tile_flops [tile_flop_count]
note [format "tile tree %.1f ps at SS, %d clk flops a tile" $tile_tree $tile_flops]

# tile clock pins
# The tree builder clocks the tile pins by the tile's insertion from its view, and the tile flops land
# about 15 ps before the top's own flops, which pulls the flop mean away from the top's flops. Each
# tile's clock feed gets a buffer ahead of it, of whichever size lands the tile's flops nearest the
# mean arrival at the top's own flops, where that is nearer than without it. The tiles of column 0 are
# aimed 8 ps later: their scan inputs come across the leg from the west edge on a port budget, and the
# worst of those paths had no margin with these tiles at the mean.
set top_arrivals [lmap entry [top_flop_pins] { lindex $entry 0 }]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set tile_delays 0
set column0_offset 8.0
foreach tile $tiles {
  set pin [$tile findITerm clk]
  set target [expr {$top_mean - $tile_tree + ([regexp {_0$} [$tile getName]] ? $column0_offset : 0)}]
  set before [expr {$target - [clock_arrival $pin]}]
  if {$before <= $tolerance} continue
  set feed [[[$pin getNet] getFirstOutput] getInst]
  set head [$feed findITerm A]
  lassign [centre_of [$feed getBBox]] x y
  set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [pin_of $head]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.3}]] \
    -buffer_name [$tile getName]_clk_feed_delay -net_name [$tile getName]_clk_feed_delay]]
  estimate_parasitics -placement
  set after [best_size $cell $pin $target]
  if {$after >= abs($before)} {
    set output [[$cell findITerm Y] getNet]
    $head disconnect
    $head connect [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  } else {
    incr tile_delays
  }
  note [format "%s/clk: tile flops %.1f ps from the top's flop mean of %.1f ps, now %.1f" [$tile getName] \
    [expr {-$before}] $top_mean [expr {[clock_arrival $pin] - $target}]]
}
detailed_placement
estimate_parasitics -placement
note "tile clock feeds delayed: $tile_delays"

# scan chains along the tree
# Two consecutive flops of a chain on different branches of the tree see the early and late derates
# part on every cell below the branch point, and at FF most such shift paths missed hold. Each of the
# top's own chains keeps its flops, ends and length, and is stitched again in the order of its tree,
# the nearest branch of a node first and the flops of a leaf nearest first, so that a chain leaves each
# leaf once and then mostly for a sibling leaf. The order is taken from the scan output backwards, so
# the chain ends at the flop nearest its output port, whose wire has the port's budget in func.
proc chain_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend found $pin
    } elseif {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend ::chain_buffers $inst
      set found [concat $found [chain_loads [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

proc output_behind {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      return $port
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set port [output_behind [[$inst findITerm Y] getNet]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {[$net getBTermCount] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set path [linsert $path 0 [$driver getName]]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return $path
}

proc nearest_first {members} {
  set order {}
  while {[llength $members]} {
    lassign $::position x y
    set best 0
    set best_distance Inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order [lindex $member 3]
    set ::position [lrange $member 1 2]
  }
  return $order
}

# members are {clock_path x y flop}; flops driven straight from the node form a branch of their own
proc tree_order {members depth} {
  set branches {}
  foreach member $members {
    dict lappend branches [lindex $member 0 $depth] $member
  }
  set order {}
  while {[dict size $branches]} {
    lassign $::position x y
    set best_distance Inf
    dict for {node group} $branches {
      foreach member $group {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$distance < $best_distance} {
          set best $node
          set best_distance $distance
        }
      }
    }
    set group [dict get $branches $best]
    dict unset branches $best
    if {$best eq ""} {
      lappend order {*}[nearest_first $group]
    } else {
      lappend order {*}[tree_order $group [expr {$depth + 1}]]
    }
  }
  return $order
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc walk_chain {port} {
  set loads [chain_loads [$port getNet]]
  if {[llength $loads] != 1} {
    return {}
  }
  set head [[lindex $loads 0] getNet]
  set flops {}
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    set loads [chain_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    error "the chain from [$port getName] forks after [llength $flops] flops"
  }
  set tail ""
  foreach pin [[[[lindex $flops end] findITerm QN] getNet] getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [output_behind [[$inst findITerm Y] getNet]]
      if {$output ne "" && [string match *scan_out* [$output getName]]} {
        set tail $pin
        set scan_out [$output getName]
      }
    }
  }
  if {$tail eq ""} {
    error "the chain from [$port getName] reaches no scan output"
  }
  list $head $flops $tail $scan_out
}

set chain_buffers {}
set tail_nets {}
set restitched {}
foreach port [$block getBTerms] {
  if {![string match *scan_in* [$port getName]]} continue
  set chain [walk_chain $port]
  if {![llength $chain]} continue
  lassign $chain head flops tail scan_out
  set members [lmap inst $flops {
    lassign [centre_of [$inst getBBox]] x y
    list [clock_path $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst
  }]
  lassign [centre_of [[$block findBTerm $scan_out] getBBox]] x y
  set position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set order [lreverse [tree_order $members 0]]

  # no chain may end on the first stage of a synchronizer, and such stages stand side by side, so the
  # last flop that is none goes to the end
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp {(^|\.)meta(\$|$)} [[lindex $order $last] getName]]} break
  }
  if {$last < 0} {
    error "the chain from [$port getName] holds only synchronizer stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  if {[lsort $order] ne [lsort $flops]} {
    error "the chain from [$port getName] lost flops in its new order"
  }

  set previous $head
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # the scan output gets a buffer of its own from the new last flop; the buffers that drove it before
  # stay with their flop, since repair may have hung functional loads of that flop on them, and those
  # that then drive nothing go
  set output_port [$block findBTerm $scan_out]
  set old_net [$output_port getNet]
  set name "[string map {\[ _ \] {}} $scan_out]_tail"
  set new_net [odb::dbNet_create $block ${name}_net]
  $output_port disconnect
  $output_port connect $new_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $new_net
  set last [[lindex $order end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  lappend tail_nets $old_net
  dict set restitched [$port getName] [list $scan_out [llength $flops] [leaf_changes $flops] [leaf_changes $order]]
}

# buffers of the old hops and old scan output drivers that now drive nothing
set removed 0
foreach net $tail_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend chain_buffers [$driver getInst]
  }
}
set pending [lsort -unique $chain_buffers]
while {1} {
  set idle {}
  foreach inst $pending {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([$net getBTermCount] == 0 && [llength [$net getITerms]] == 1)} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  set upstream {}
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL"} {
      set driver [$input_net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend upstream [$driver getInst]
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  set pending [lsort -unique [concat [lmap inst $pending {
    if {$inst in $idle} continue
    set inst
  }] [lmap inst $upstream { if {$inst in $idle} continue; set inst }]]]
}

# each chain is walked again from its input
dict for {scan_in entry} $restitched {
  lassign $entry scan_out length before after
  lassign [walk_chain [$block findBTerm $scan_in]] head flops tail reached
  if {[llength $flops] != $length || $reached ne $scan_out} {
    error "the chain from $scan_in now holds [llength $flops] flops to $reached, not $length to $scan_out"
  }
  if {[regexp {(^|\.)meta(\$|$)} [[lindex $flops end] getName]]} {
    error "the chain from $scan_in ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  note "chain $scan_in to $scan_out: $length flops, leaf changes $before before, $after along the tree"
}
note "buffers of old chain hops removed: $removed"
estimate_parasitics -placement

# memory clocks on the register tree
# every memory input has a 50 ps hold check, so each memory is clocked about 60 ps ahead of the mean
# arrival at the registers that write and read it; a memory clock pin loads 25 fF, so each memory gets a
# driver of its own, whose input joins the clock path of the memory's nearest register at the first
# ungated net up that path that is early enough, which keeps the branch short
# The lead cannot grow much, since the memories count as sinks of the skew across the hierarchy: 80 ps
# took that skew to 108 ps against its limit of 100 ps.
set memory_lead $::env(MEMORY_LEAD)
set memory_driver BUFx12f_ASAP7_75t_L
set ungated [dict create $clock_net 1]
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[$load isInputSignal] && [regexp {^(clkbuf|clk_trunk)} [$load_inst getName]]} {
      set next [[$load_inst findITerm Y] getNet]
      dict set ungated $next 1
      lappend pending $next
    }
  }
}
note "ungated clk tree nets: [dict size $ungated]"

# the ungated nets up a register's clock path, nearest first, with their drivers' arrival
proc path_up {clock_pin} {
  set found {}
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {[dict exists $::ungated $net]} {
      lappend found [list $net [expr {$driver eq "NULL" ? 0.0 : [clock_arrival $driver]}]]
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return $found
}

proc early_net {clock_pin target} {
  foreach entry [path_up $clock_pin] {
    lassign $entry net arrival
    if {$arrival <= $target} {
      return $net
    }
  }
  return $::clock_net
}

proc distance {first second} {
  lassign [centre_of [$first getBBox]] x0 y0
  lassign [centre_of [$second getBBox]] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

detailed_placement
estimate_parasitics -placement
set flop_mean [flop_mean]
set arrivals [lmap entry [top_flop_pins] { lindex $entry 0 }]
note [format "the top's flops %.1f to %.1f ps; flop mean %.1f ps; memory clock target %.1f ps before it" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $flop_mean $memory_lead]

set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set memory_drivers {}
dict for {memory clock_pins} $memories {
  set outputs {}
  set inputs {}
  foreach iterm [$memory getITerms] {
    if {[$iterm getNet] eq "NULL" || $iterm in $clock_pins} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [pin_of $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [pin_of $iterm]
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -levels 4] \
      [get_fanin -to $inputs -startpoints_only -levels 8]] {
    if {[catch { sta::sta_to_db_pin $pin } db_pin] || $db_pin eq "NULL"} continue
    set clock_pin [[$db_pin getInst] findITerm CLK]
    if {$clock_pin ne "NULL" && [string match SDF* [[[$db_pin getInst] getMaster] getName]]} {
      dict set registers $clock_pin 1
    }
  }
  set registers [dict keys $registers]
  set arrivals [lmap iterm $registers { clock_arrival $iterm }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$flop_mean - $memory_lead}]
  set nearest [lindex [lsort -real -index 0 [lmap iterm $registers {
    list [distance $iterm [lindex $clock_pins 0]] $iterm
  }]] 0 1]

  set driver_guess 20
  set net [early_net $nearest [expr {$target - $driver_guess}]]
  foreach iterm $clock_pins {
    $iterm connect $net
  }
  lassign [centre_of [[lindex $clock_pins 0] getBBox]] pin_x pin_y
  set name "[string map {\\ {} [ _ ] {} . _} [$memory getName]]_clock"
  set driver [insert_buffer -buffer_cell $memory_driver -load_pins [lmap iterm $clock_pins { pin_of $iterm }] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name $name -net_name $name]
  dict set memory_drivers $memory [list [sta::sta_to_db_inst $driver] $clock_pins $target $nearest \
    [llength $arrivals] $mean]
}
detailed_placement

# the drivers' own delay is measured in place, and each input moves to the net that then fits; a memory
# whose registers sit behind a clock gate finds no ungated net late enough, so buffers go in ahead of its
# driver until the next one would pass the target by more than 10 ps
set line_buffer BUFx2_ASAP7_75t_R
estimate_parasitics -placement
dict for {memory entry} $memory_drivers {
  lassign $entry driver clock_pins target nearest
  set input [$driver findITerm A]
  set own [expr {[clock_arrival [lindex $clock_pins 0]] - [clock_arrival $input]}]
  set net [early_net $nearest [expr {$target - $own}]]
  $input disconnect
  $input connect $net
}
estimate_parasitics -placement
set line_cells {}
dict for {memory entry} $memory_drivers {
  lassign $entry driver clock_pins target
  set head [$driver findITerm A]
  lassign [centre_of [$driver getBBox]] x y
  set step 20.0
  for {set stage 0} {$stage < 12} {incr stage} {
    set arrival [clock_arrival [lindex $clock_pins 0]]
    if {$arrival + $step > $target + 10} break
    set name "[string map {\\ {} [ _ ] {} . _} [$memory getName]]_clock_line"
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $line_buffer -load_pins [list [pin_of $head]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]]
    estimate_parasitics -placement
    set step [expr {[clock_arrival [lindex $clock_pins 0]] - $arrival}]

    # a buffer that lands the clock more than 10 ps past its target comes out again, since a late memory
    # clock eats the lead that its input hold checks need
    if {$arrival + $step > $target + 10} {
      set output [[$cell findITerm Y] getNet]
      $head disconnect
      $head connect [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set head [$cell findITerm A]
    lappend line_cells $cell
  }
}
estimate_parasitics -placement

# fine tuning
# Buffers of one size land a memory's clock only within a buffer's delay of its target, while the
# window is 10 ps wide. Each memory's driver is first resized to whichever size lands its clock nearest
# the target; one still more than 2 ps early gets one more line buffer, of whichever size lands nearest,
# kept only where that is nearer; one still more than 2 ps late has the first cell of its line resized.
# No choice may land a clock more than 4 ps past its target, since a late memory clock eats the lead
# that its input hold checks need.
set tuned 0
dict for {memory entry} $memory_drivers {
  lassign $entry driver clock_pins target
  set pin [lindex $clock_pins 0]
  best_size $driver $pin $target
  set arrival [clock_arrival $pin]
  if {$arrival < $target - $tolerance} {
    set before [expr {$target - $arrival}]
    set head [line_head $driver]
    lassign [centre_of [$driver getBBox]] x y
    set name "[string map {\\ {} [ _ ] {} . _} [$memory getName]]_clock_line"
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $line_buffer -load_pins [list [pin_of $head]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]]
    estimate_parasitics -placement
    set after [best_size $cell $pin $target]
    if {$after >= $before || [clock_arrival $pin] > $target + $late_allowance} {
      set output [[$cell findITerm Y] getNet]
      $head disconnect
      $head connect [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      estimate_parasitics -placement
    } else {
      lappend line_cells $cell
    }
  } elseif {$arrival > $target + $tolerance} {
    best_size [[line_head $driver] getInst] $pin $target
  }
  if {abs([clock_arrival $pin] - $target) < abs($arrival - $target) || [clock_arrival $pin] != $arrival} {
    incr tuned
  }
}
detailed_placement
estimate_parasitics -placement
note "memory clocks tuned: $tuned"
note "buffers in memory clock lines: [llength $line_cells]"
note [format "%-34s %9s %7s %7s %7s  %s" memory registers mean target clock "tree net"]
dict for {memory entry} $memory_drivers {
  lassign $entry driver clock_pins target nearest count mean
  set net [[[$driver findITerm A] getNet] getName]
  note [format "%-34s %9d %7.1f %7.1f %7.1f  %s" [$memory getName] $count $mean $target \
    [clock_arrival [lindex $clock_pins 0]] $net]
}

# hand-placed clock cells
# the repairs below would size or remove the feeds, drivers and lines like any other buffer
foreach inst [$block getInsts] {
  if {[regexp {_(feed|feed_delay|clock|clock_line|trunk)\d*$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# port budgets against the built tree
# the constraints are read again now, so that the port delays count from the mean clock arrival at the
# registers and not from the ideal clock
set ::clock_tree_built 1
read_constraints constraints/gemm_func.sdc
set_propagated_clock [all_clocks]

# repair on the tree
# hold is repaired at both corners to the margin that the later stages keep
estimate_parasitics -placement
repair_design
set cells_before [llength [$block getInsts]]
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# open constraints
# the constraints leave the reset pins without an input delay and the unused scan inputs of the top's
# own chains unconstrained; check_setup's findings go to the results instead of stopping the run
with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report \n] {
  if {[string trim $line] ne ""} {
    note "check_setup: [string trim $line]"
  }
}
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]] && [string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
note "cells added by repair_timing: [expr {[llength [$block getInsts]] - $cells_before}], hold buffers $hold_cells"

# hold buffers by the paths they serve
# a buffer counts for the first of these classes that one of its sinks, found through buffers, falls in
proc sinks_behind {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [concat $found [sinks_behind [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

proc source_ahead {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $driver
}

set hold_classes {"memory inputs" "scan hops in the top" "scan hops to or from a tile" "functional paths"}
set hold_counts [dict create {*}[concat {*}[lmap class $hold_classes { list $class 0 }]]]
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]] || ![string match hold* [$inst getName]]} continue
  set source [source_ahead [[$inst findITerm A] getNet]]
  set from_tile [expr {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "gemm_tile"
    && [string match *scan_out* [[$source getMTerm] getName]]}]
  set class 3
  foreach sink [sinks_behind [[$inst findITerm Y] getNet]] {
    set master [[$sink getInst] getMaster]
    set pin [[$sink getMTerm] getName]
    if {[$master isBlock] && [$master getName] ne "gemm_tile"} {
      set found 0
    } elseif {$from_tile || ([$master getName] eq "gemm_tile" && [string match *scan_in* $pin])} {
      set found 2
    } elseif {$pin eq "SI"} {
      set found 1
    } else {
      set found 3
    }
    set class [expr {min($class, $found)}]
  }
  if {$from_tile} {
    set class [expr {min($class, 2)}]
  }
  dict incr hold_counts [lindex $hold_classes $class]
}
dict for {class count} $hold_counts {
  note "hold buffers on $class: $count"
}

# feeds of the tile clock pins as placed
foreach tile $tiles {
  foreach pin {clk ring_clk} {
    set driver [[[$tile findITerm $pin] getNet] getFirstOutput]
    set feed [$driver getInst]
    lassign [$feed getLocation] x y
    note [format "%s/%s fed by %s at (%.2f, %.2f), arrival %.1f ps" [$tile getName] $pin [$feed getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_arrival [$tile findITerm $pin]]]
  }
}

# results
estimate_parasitics -placement
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  note [format "%s registers at the slow corner: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" $clock \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
with_output_to_variable report {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
  }
  report_design_area
}
puts $report
set file [open $::env(TOP_BUILD)/4_cts.results.txt w]
puts $file [join $results \n]
puts $file $report
close $file
write_db $::env(TOP_BUILD)/4_cts.odb
write_def $::env(TOP_BUILD)/4_cts.def
