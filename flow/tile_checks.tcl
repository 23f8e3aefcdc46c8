source flow/common.tcl
source flow/spare_cells.tcl
read_libraries
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS)/3_place.odb"}]
source $::env(RESULTS)/2_1_floorplan.figures.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

# utilization at the start
# the floorplan held the synthesized cells at 60% of its core, and the placed core is still that core
set start [expr {$start_cell_area / $start_core_area}]
if {abs($start - 0.60) > 0.005} {
  fault [format "start utilization %.3f, not 0.60" $start]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {abs($core_area - $start_core_area) > 0.01} {
  fault [format "core of %.2f um2 differs from the floorplan's %.2f um2" $core_area $start_core_area]
}
set placed_area 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[spare_cell $inst]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}

# pin sides
set sides {
  west {a_in_data* a_in_parity* a_in_ctrl* drain_out_data* drain_out_valid* rst_in ring_in_data* ring_in_valid
        ring_rst_in ring_back_out_data* ring_back_out_valid scan_in* ring_scan_in scan_en_in}
  east {a_out_data* a_out_parity* a_out_ctrl* drain_in_data* drain_in_valid* rst_out ring_out_data* ring_out_valid
        ring_rst_out ring_back_in_data* ring_back_in_valid scan_out* ring_scan_out scan_en_out}
  north {b_in_data* b_in_parity* clk ring_clk}
  south {b_out_data* b_out_parity*}
}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq "" || $side ni $edges} {
    fault "$name lies on {$edges}, not on the $side edge"
  }
  dict set pins $name [list $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $side]
}

# partner pins on one layer and track
set partners {
  a_in_ a_out_ drain_out_ drain_in_ ring_in_ ring_out_ ring_rst_in ring_rst_out
  ring_back_out_ ring_back_in_ ring_scan_in ring_scan_out scan_en_in scan_en_out
  scan_in scan_out rst_in rst_out b_in_ b_out_
}
set pairs 0
dict for {name place} $pins {
  lassign $place layer x y side
  set partner [string map $partners $name]
  if {$side ni {west north} || $partner eq $name} {
    continue
  }
  if {![dict exists $pins $partner]} {
    fault "$name has no partner $partner"
    continue
  }
  lassign [dict get $pins $partner] partner_layer partner_x partner_y
  set offset [expr {$side eq "north" ? $x - $partner_x : $y - $partner_y}]
  if {$layer ne $partner_layer || $offset != 0} {
    fault "$name ($layer) and $partner ($partner_layer) are not on one track, offset $offset"
  }
  incr pairs
}

# pins on routing tracks
foreach grid [$block getTrackGrids] {
  dict set tracks [[$grid getTechLayer] getName] [list [$grid getGridX] [$grid getGridY]]
}
dict for {name place} $pins {
  lassign $place layer x y side
  lassign [dict get $tracks $layer] xs ys
  set across [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $y : $x}]
  if {$across ni [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $ys : $xs}]} {
    fault "$name is off the $layer tracks"
  }
}

# routing layers and supply pins
set top_level [[$tech findLayer M6] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  fault "signals may route above M6"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] has supply wires on [$layer getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fault "no supply pin $supply"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        fault "$supply has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# scan flops and chains
# every flop is a scan flop on exactly one chain, each chain stays in one clock domain, and each runs
# from its input port to its output port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[$net getBTermCount] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc chain_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend found $pin
    } elseif {[repeater $master] && [[$pin getMTerm] getName] eq "A"} {
      set found [concat $found [chain_loads [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

# repair may put buffers, inverter pairs or hold cells on a chain
proc repeater {master} {
  regexp {^(BUF|INV|HB)} $master
}

proc reaches {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[repeater [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
      if {[reaches [[$inst findITerm Y] getNet] $target]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fault "[$inst getName] is a $master, not a scan flop"
  }
}
set chains {}
foreach index {0 1 2 3 ring} {
  if {$index eq "ring"} {
    lassign {ring_scan_in ring_scan_out} input output
  } else {
    lassign [list "scan_in\[$index\]" "scan_out\[$index\]"] input output
  }
  set net [[$block findBTerm $input] getNet]
  set length 0
  set domains {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict get $scan_flops [$inst getName]]} {
      fault "[$inst getName] is on two chains"
      break
    }
    dict set scan_flops [$inst getName] 1
    dict set domains [clock_port $inst] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {![reaches $net [[$block findBTerm $output] getNet]]} {
    fault "the chain from $input ends after $length flops, short of $output"
  }
  if {[dict size $domains] != 1} {
    fault "the chain from $input crosses clocks [dict keys $domains]"
  }
  lappend chains "$input $length [dict keys $domains]"
}
set loose [dict keys [dict filter $scan_flops value 0]]
if {[llength $loose]} {
  fault "[llength $loose] scan flops on no chain, such as [lindex $loose 0]"
}

# spare cells
# every group is whole, tied and open and under dont_touch
set census [spare_census $block]
if {[dict get $census groups] == 0} {
  fault "no spare cells"
}
foreach text [dict get $census faults] {
  fault $text
}
if {[dict get $census loose]} {
  fault "[dict get $census loose] spare cells without dont_touch"
}
set function_cells 0
foreach inst [$block getInsts] {
  if {![spare_cell $inst] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr function_cells
  }
}

# shift mode constraints
# the stages time the functional mode; the shift mode's constraints are held to the same rules here
if {[catch { read_constraints constraints/gemm_tile_shift.sdc } message]} {
  fault $message
} else {
  with_output_to_variable report { check_setup -verbose }
  foreach gap [regexp -all -inline -line {^Warning: There (?:is|are) .*$} $report] {
    fault "shift mode: $gap"
  }
}

# result
puts [format "start utilization %.3f, placed %.3f of a %.2f um2 core and spare cells %.3f" $start \
  [expr {$placed_area / $core_area}] $core_area [expr {$spare_area / $core_area}]]
puts [format "spare cells: %d groups, %d gates (%.2f%% of %d cells) and %d tie cells, largest register distance %.1f um" \
  [dict get $census groups] [dict get $census gates] [expr {100.0 * [dict get $census gates] / $function_cells}] \
  $function_cells [dict get $census ties] [dict get $census reach]]
puts "$pairs partner pins on one track; chains: [join $chains {, }]"
if {[llength $faults]} {
  puts "TILE CHECKS FAIL"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "TILE CHECKS PASS"
