source flow/common.tcl
set_thread_count $::env(THREADS)
read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design gemm_tile
read_constraints constraints/gemm_tile_func.sdc
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_bits {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}

# core size
# the core holds the synthesized cells at 60%, with its height over its width that of the MAC rows
# over the MAC columns (8 over 4); widths step by 0.432 um, a whole number of sites and of M5 tracks
set mac_rows [llength [port_bits a_in_parity*]]
set mac_columns [llength [port_bits b_in_parity*]]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization 0.60
set aspect [expr {double($mac_rows) / $mac_columns}]
set core_width [expr {0.432 * ceil(sqrt($cell_area / $utilization / $aspect) / 0.432)}]
set row_count [expr {int(round($cell_area / $utilization / $core_width / 0.27))}]
set core_height [expr {0.27 * $row_count}]
set margin 0.54
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $cell_area $core_width $core_height $die_width $die_height [expr {$cell_area / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# supply straps
# the same figures draw the grid in tile_pdn.tcl and keep the north and south pins off the M5 straps
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# pin tracks
# east and west pins sit on M4 tracks and north and south pins on M5 tracks, counted from the die
# origin as the kit lays them, and a partner pin takes the same track on the opposite edge
set edge_track_offset 0.012
set edge_track_pitch 0.048
set partners {
  a_in_ a_out_ drain_out_ drain_in_ ring_in_ ring_out_ ring_rst_in ring_rst_out
  ring_back_out_ ring_back_in_ ring_scan_in ring_scan_out scan_en_in scan_en_out
  scan_in scan_out rst_in rst_out b_in_ b_out_
}

proc free_m5_track {x} {
  global margin strap_width strap_spacing strap_pitch strap_offset
  set phase [expr {fmod($x - $margin - $strap_offset + 0.1, $strap_pitch)}]
  expr {$phase > 2 * $strap_width + $strap_spacing + 0.2}
}

# place the pins in order over a stretch of one edge, and their partners across the tile
proc place_pin_group {edge names low high} {
  global edge_track_offset edge_track_pitch partners die_width die_height
  set tracks {}
  for {set track [expr {int(ceil(($low - $edge_track_offset) / $edge_track_pitch))}]} \
      {$edge_track_offset + $track * $edge_track_pitch <= $high} {incr track} {
    set position [expr {$edge_track_offset + $track * $edge_track_pitch}]
    if {$edge in {west east} || [free_m5_track $position]} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on $edge between $low and $high um"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    set name [lindex $names $index]
    set partner [string map $partners $name]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary
        if {$partner ne $name} {
          place_pin -pin_name $partner -layer M4 -location [list $die_width $position] -force_to_die_boundary
        }
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $position $die_height] -force_to_die_boundary
        if {$partner ne $name} {
          place_pin -pin_name $partner -layer M5 -location [list $position 0] -force_to_die_boundary
        }
      }
    }
  }
}

# west and east pins
# band i of the west edge faces MAC row i, which takes A byte i; the drain lanes leave from row 0, the
# ring node sits in the last row, and scan chain k enters the quarter of the rows from the north that
# it runs through, west to east
set band [expr {$core_height / $mac_rows}]
for {set row 0} {$row < $mac_rows} {incr row} {
  set high [expr {$margin + $core_height - $row * $band}]
  set names [lmap bit {0 1 2 3 4 5 6 7} { string cat "a_in_data\[[expr {8 * $row + $bit}]\]" }]
  lappend names "a_in_parity\[$row\]"
  for {set chain 0} {$chain < 4} {incr chain} {
    if {$row == $chain * $mac_rows / 4} {
      set names [linsert $names 0 "scan_in\[$chain\]"]
    }
  }
  if {$row == 0} {
    set names [concat [port_bits drain_out_valid*] [port_bits drain_out_data*] $names]
  }
  if {$row == $mac_rows / 2 - 1} {
    set names [concat $names [port_bits a_in_ctrl*] rst_in scan_en_in]
  }
  if {$row == $mac_rows - 1} {
    set names [concat $names [port_bits ring_in_*] ring_rst_in [port_bits ring_back_out_*] ring_scan_in]
  }
  place_pin_group west $names [expr {$high - $band}] $high
}

# north and south pins
# column j of the north edge faces MAC column j, which takes B byte j, and the clocks enter at the middle
set column [expr {$core_width / $mac_columns}]
for {set byte 0} {$byte < $mac_columns} {incr byte} {
  set low [expr {$margin + $byte * $column}]
  set names [lmap bit {0 1 2 3 4 5 6 7} { string cat "b_in_data\[[expr {8 * $byte + $bit}]\]" }]
  lappend names "b_in_parity\[$byte\]"
  place_pin_group north $names [expr {$low + 0.5}] [expr {$low + $column - 0.5}]
}
place_pin_group north {ring_clk clk} [expr {$die_width / 2 - 0.6}] [expr {$die_width / 2 + 0.6}]

# unplaced pins
set loose {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "pins without a place: $loose"
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/tile_pdn.tcl

# figures for the floorplan checks
set figures [open $::env(RESULTS)/2_1_floorplan.figures.tcl w]
puts $figures "set start_cell_area $cell_area"
puts $figures "set start_core_area [expr {$core_width * $core_height}]"
close $figures

check_flow_rules floorplan 0
write_db $::env(RESULTS)/2_1_floorplan.odb
write_def $::env(RESULTS)/2_1_floorplan.def
