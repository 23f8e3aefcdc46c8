source flow/common.tcl
source flow/top_lef.tcl
source flow/top_liberty.tcl
read_verilog $::env(TOP_NETLIST)
link_design gemm
read_constraints constraints/gemm_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# sizes
set tiles [macros_of gemm_tile]
if {[llength $tiles] != 8} {
  error "expected 8 gemm_tile instances, found [llength $tiles]"
}
proc size_of {master} {
  set master [[lindex [macros_of $master] 0] getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [size_of gemm_tile] tile_width tile_height
lassign [size_of fakeram7_256x256] raw_width raw_height
lassign [size_of fakeram_256x128] slice_width slice_height
lassign [size_of fakeregfile_64x64] sum_width sum_height

# Tile origins stay on a 0.432 um grid in x (M1, M3, M5 and the site) and 0.192 um in y (M4 and M6),
# so every tile pin lands on a top track and paired pins of neighbouring tiles share one.
set grid_x 0.432
set grid_y 0.192
set row_height 0.270
set column_pitch [snap_up [expr {$tile_width + 5.0}] $grid_x]
set row_pitch [snap_up [expr {$tile_height + 8.0}] $grid_y]
set edge_margin 5.0
set north_strip 32.0
set raw_channel 15.0
set slice_channel 25.0
set feeder_gap 10.0
set band_gap 4.0
set sum_gap 12.0

# arrangement of the west leg
# Release 1.1 takes one band out of the leg's height, so that the die's height follows the tile array.
# A: the load unit leaves the leg's north strip for the strip above tile column 0 and the feeder gap,
# with the operand pins above it, and the raw and B slice band rises to the north edge.
# B: the sum memories and the recombiner leave the south band for the area west of the A slices, and
# both macro bands move south, the A slices onto the south edge.
set arrangement [expr {[info exists ::env(TOP_ARRANGEMENT)] ? $::env(TOP_ARRANGEMENT) : "B"}]
if {$arrangement ni {A B}} {
  error "unknown arrangement $arrangement of the west leg (A or B)"
}
set array_strip_min 22.0
puts "arrangement $arrangement"

# die
# The width is the west leg (the raw memories and their channel, the slice pairs and theirs, and the
# gap in which the feeders meet the tiles' west pins) and the tile array. The height is the taller of
# the array with its strip above and the west leg's stack. In arrangement A the stack is, from the
# south edge, the sum memories, the recombiner's gap, the A slice band and the raw and B slice band
# under the north edge; in arrangement B it is the A slice band on the south edge, the raw and B slice
# band and the load unit's strip under the north edge.
# The core stands two sites and two rows inside the die, so no strap of the grid reaches the die edge
# and the supply pins stay on M9 alone.
set core_x [expr {2 * $grid_x}]
set core_y [expr {2 * $row_height}]
set leg_east [expr {$core_x + 2 * $raw_width + $raw_channel + 2 * $slice_width + $slice_channel}]
set array_x [snap_up [expr {$leg_east + $feeder_gap}] $grid_x]
set array_y [snap_up $edge_margin $grid_y]
set die_width [snap_up [expr {$array_x + 3 * $column_pitch + $tile_width + $edge_margin}] $grid_x]
if {$arrangement eq "A"} {
  set leg_north 0.0
  set array_height [expr {$array_y + $row_pitch + $tile_height + $array_strip_min + $core_y}]
  set leg_height [expr {$core_y + $sum_height + $sum_gap + $slice_height + $band_gap + $raw_height + $core_y}]
} else {
  set leg_north $north_strip
  set array_height [expr {$array_y + $row_pitch + $tile_height + $array_strip_min + $core_y}]
  set leg_height [expr {$core_y + $slice_height + $band_gap + $raw_height + $north_strip}]
}
set die_height [snap_up [expr {max($array_height, $leg_height)}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "die $die_width x $die_height um, tile $tile_width x $tile_height um"

# tile array
# Tile row 0 is the north row: B enters it from the north strip and passes south into row 1.
foreach tile $tiles {
  set numbers [regexp -all -inline {\d+} [$tile getName]]
  if {[llength $numbers] >= 2} {
    lassign [lrange $numbers end-1 end] row column
  } else {
    set row [expr {[lindex $numbers 0] / 4}]
    set column [expr {[lindex $numbers 0] % 4}]
  }
  set x [expr {$array_x + $column * $column_pitch}]
  set y [expr {$array_y + (1 - $row) * $row_pitch}]
  place_fixed $tile $x $y R0
}
set tile_top [expr {$array_y + $row_pitch + $tile_height}]
set channel_x [expr {$column_pitch - $tile_width}]
set channel_y [expr {$row_pitch - $tile_height}]
puts "tile channels [format %.3f $channel_x] um between columns, [format %.3f $channel_y] um between rows"

# west leg macros
# Every macro has its pins on its west edge (R0); MY turns them east. Pairs face each other across a
# channel that holds the logic on both sides of their pins: 15 um for the raw pair, and 25 um for each
# slice pair, where a splitter lane writes and a feeder reads.
set north_band [expr {floor(($die_height - $core_y - $leg_north - $raw_height) / $row_height) * $row_height}]
if {$arrangement eq "A"} {
  set south_band [expr {floor(($north_band - $band_gap - $slice_height) / $row_height) * $row_height}]
} else {
  set south_band $core_y
}

# The load unit writes both raw memories, whose pins face the first channel, from under the operand
# pins: in the north strip above them (B), or in the strip above tile column 0 (A). The splitter lanes
# read them in the channel.
foreach inst [macros_of fakeram7_256x256] {
  if {[string match *a_raw* [$inst getName]]} {
    place_fixed $inst $core_x $north_band MY
  } else {
    place_fixed $inst [expr {$core_x + $raw_width + $raw_channel}] $north_band R0
  }
}

# The B slices stand side by side with their pins east: u_b_slice_0 into the B lane's channel, and
# u_b_slice_1 into the gap beside tile (0, 0), where the B feeder turns north into the strip above the
# array. The A slices face each other across their channel, which holds the A lane's writes and the
# A feeder, and opens east onto the west edges of tiles (0, 0) and (1, 0).
set slice_x0 [expr {$core_x + 2 * $raw_width + $raw_channel}]
set slice_x1 [expr {$slice_x0 + $slice_width + $slice_channel}]
foreach inst [macros_of fakeram_256x128] {
  if {![regexp {([ab])_slice\D*(\d+)} [$inst getName] -> operand index]} {
    error "cannot tell the slice memory [$inst getName]"
  }
  set y [expr {$operand eq "b" ? $north_band : $south_band}]
  if {$index == 0} {
    place_fixed $inst $slice_x0 $y MY
  } elseif {$operand eq "b"} {
    place_fixed $inst $slice_x1 $y MY
  } else {
    place_fixed $inst $slice_x1 $y R0
  }
}

# Sum memories stand lane by lane, the two halves of a lane facing each other across the channel where
# the recombiner reads, adds and writes back that lane: in arrangement A on the south edge beside tile
# (1, 0), under the A slices; in arrangement B west of the A slices, two lanes a row in two rows with the
# recombiner's gap between them, so that the rounder keeps the west edge beside the result pins.
set sum_channel 10.0
set lane_width [expr {2 * $sum_width + $sum_channel}]
set sums_x [expr {$leg_east - 4 * $lane_width}]
foreach inst [macros_of fakeregfile_64x64] {
  if {![regexp {sum\D*(\d+)} [$inst getName] -> index]} {
    error "cannot tell the sum memory [$inst getName]"
  }
  set lane [expr {$index / 2}]
  if {$arrangement eq "A"} {
    set x [expr {$sums_x + $lane * $lane_width}]
    set y $core_y
  } else {
    set x [expr {$slice_x0 - 2.0 - (2 - $lane % 2) * $lane_width}]
    set y [expr {$core_y + ($lane / 2) * ($sum_height + $sum_gap)}]
  }
  if {$index % 2 == 0} {
    place_fixed $inst $x $y MY
  } else {
    place_fixed $inst [expr {$x + $sum_width + $sum_channel}] $y R0
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# keep-outs
# Channels between tile columns and the margin south of the array carry only the straight tile-to-tile
# nets and lose their rows. The row channel keeps its rows under a soft blockage, since it will take the
# clock buffers of tile row 1 once the clock tree is built.
proc cut_rows_in {x_low y_low x_high y_high} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x_low - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + int(ceil(($x_high - $row_x) / double($site_width))) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

set array_east [expr {$array_x + 3 * $column_pitch + $tile_width}]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$array_x + $column * $column_pitch + $tile_width}]
  set keep_out [list [to_dbu $x] 0 [to_dbu [expr {$x + $channel_x}]] [to_dbu $tile_top]]
  cut_rows_in {*}$keep_out
  odb::dbBlockage_create $block {*}$keep_out
}
set keep_out [list [to_dbu $array_x] 0 [to_dbu $die_width] [to_dbu $array_y]]
cut_rows_in {*}$keep_out
odb::dbBlockage_create $block {*}$keep_out
set y [expr {$array_y + $tile_height}]
set row_channel [odb::dbBlockage_create $block [to_dbu $array_x] [to_dbu $y] [to_dbu $array_east] \
  [to_dbu [expr {$y + $channel_y}]]]
$row_channel setSoft

# B feeder stages
# The register stage b_column<c> feeds tile (0, c) and the next stage, so it is held to the strip just
# above its tile column and no B net in the strip spans more than one column pitch.
set stage_height 10.8
for {set column 1} {$column < 4} {incr column} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "b_column${column}_*" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no register of B stage $column (b_column${column}_*) in the netlist"
  }
  set x [expr {$array_x + $column * $column_pitch}]
  set y [expr {$tile_top + 2 * $row_height}]
  set region [odb::dbRegion_create $block b_stage_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x] [to_dbu $y] [to_dbu [expr {$x + $tile_width}]] \
    [to_dbu [expr {$y + $stage_height}]]
  set group [odb::dbGroup_create $region b_stage_$column]
  foreach inst $members {
    $group addInst $inst
  }
  puts "B stage $column: [llength $members] cells above tile column $column"
}

# rows, taps and well ties
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

source flow/top_pins.tcl
source flow/top_blockages.tcl
source flow/top_pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(TOP_BUILD)/1_floorplan.odb
write_def $::env(TOP_BUILD)/1_floorplan.def
