source flow/common.tcl
source flow/top_lef.tcl
set results $::env(ECO_BUILD)
read_def $results/7_1_cut.def
set block [ord::get_db_block]

set file [open $results/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set routed {}
foreach name $changed {
  dict set routed $name 1
}

# held wiring
# The router moves the wires of neighbouring nets and clock trunks whatever their type, so in this
# session every other net becomes a special net with its shapes as fixed special wires. Only the
# changed nets are left for the router, and the session is thrown away once their wires are written.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held_nets
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "held: $held_nets nets, $held_shapes shapes as fixed special wires"

# upper metal of the changed nets
# A wire that keeps a piece above M4 (a response net opened by the cut) is routed with that layer
# open, since the router drops what lies above its top layer. That layer is blocked everywhere else,
# so the new wires stay on M2 to M4 and the kept piece stays as it is.
proc upper_shapes {block names} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set found {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 4} {
        lappend found [list $name [$layer getName] [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  lsort $found
}

set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.1 * $dbu)}]
set holes {}
set top_layer M4
set kept [upper_shapes $block $changed]
foreach entry $kept {
  lassign $entry name layer_name is_via x_min y_min x_max y_max
  set layer [[$block getTech] findLayer $layer_name]
  dict lappend holes $layer_name [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
    [expr {$y_max + $margin}]]
  if {[$layer getRoutingLevel] > [[[$block getTech] findLayer $top_layer] getRoutingLevel]} {
    set top_layer $layer_name
  }
}

# the die less the holes, in vertical slabs
proc blockage_boxes {die holes} {
  lassign $die left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique [lmap edge $edges { expr {min(max($edge, $left), $right)} }]]
  set boxes {}
  foreach slab_left [lrange $edges 0 end-1] slab_right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left < $slab_right && $hole_right > $slab_left} {
        lappend spans [list $hole_bottom $hole_top]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_bottom span_top
      if {$span_bottom > $y} {
        lappend boxes [list $slab_left $y $slab_right $span_bottom]
      }
      set y [expr {max($y, $span_top)}]
    }
    if {$y < $top} {
      lappend boxes [list $slab_left $y $slab_right $top]
    }
  }
  return $boxes
}

# blockages only over the reach of the changed nets, 5 um round their pins and wires
set reach {}
foreach name $changed {
  set net [$block findNet $name]
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      lappend boxes [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach box $boxes {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $reach]} {
      set reach $corners
    }
    set reach [list [expr {min([lindex $reach 0], [lindex $corners 0])}] [expr {min([lindex $reach 1], [lindex $corners 1])}] \
      [expr {max([lindex $reach 2], [lindex $corners 2])}] [expr {max([lindex $reach 3], [lindex $corners 3])}]]
  }
}
set die [$block getDieArea]
set border [expr {5 * $dbu}]
set die_box [list [expr {max([$die xMin], [lindex $reach 0] - $border)}] [expr {max([$die yMin], [lindex $reach 1] - $border)}] \
  [expr {min([$die xMax], [lindex $reach 2] + $border)}] [expr {min([$die yMax], [lindex $reach 3] + $border)}]]
set tech [$block getTech]
set blocked 0
for {set level 5} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set layer_holes [expr {[dict exists $holes [$layer getName]] ? [dict get $holes [$layer getName]] : {}}]
  foreach box [blockage_boxes $die_box $layer_holes] {
    odb::dbObstruction_create $block $layer {*}$box
    incr blocked
  }
}
puts "upper metal kept: [dict size $holes] layers, top routing layer $top_layer, $blocked blockages around it"

# changed nets on M2 to M4
# the pins on M1 are reached from M2
set_routing_layers -signal M2-M4
global_route -congestion_report_file $results/7_2_route.congestion.rpt -verbose
detailed_route -output_drc $results/7_2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# markers on the changed nets
# the blockages touch held wires, which the router reports too; only markers on a changed net count
set file [open $results/7_2_route.drc.rpt]
set markers [split [read $file] \n]
close $file
set faults 0
foreach line $markers {
  if {![string match "*srcs:*" $line]} continue
  foreach source [regexp -all -inline {net:\S+} $line] {
    if {[dict exists $routed [string range $source 4 end]]} {
      incr faults
      puts "route: marker on a changed net: $line"
      break
    }
  }
}
if {$faults} {
  error "route: $faults markers on the changed nets"
}

# the kept upper metal, unchanged and alone
set after [upper_shapes $block $changed]
if {$after ne $kept} {
  error "route: the changed nets' metal above M4 changed from {$kept} to {$after}"
}
puts "upper metal of the changed nets: [llength $after] shapes, as before"

set unrouted {}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "route: [llength $unrouted] changed nets without wires: $unrouted"
}
write_def $results/7_2_route.def
