source flow/top_lef.tcl
source flow/spare_cells.tcl
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}
set passed 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc judge {name ok figure} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $figure"
  } else {
    lappend ::faults $name
    puts "FAIL  $name: $figure"
  }
}

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# tile array
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "gemm_tile"} {
    lappend tiles $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
judge "tile count" [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"
set columns [lsort -integer -unique [lmap tile $tiles { [$tile getBBox] xMin }]]
set rows [lsort -integer -unique [lmap tile $tiles { [$tile getBBox] yMin }]]
set orients [lsort -unique [lmap tile $tiles { $tile getOrient }]]
judge "tile array" [expr {[llength $columns] == 4 && [llength $rows] == 2 && $orients eq "R0"}] \
  "[llength $columns] columns, [llength $rows] rows, orientations $orients"
set tile_box [[lindex $tiles 0] getBBox]
set tile_width [$tile_box getDX]
set tile_height [$tile_box getDY]
set east_margin [expr {[$die xMax] - [lindex $columns end] - $tile_width}]
set south_margin [expr {[lindex $rows 0] - [$die yMin]}]
judge "array at the southeast corner" [expr {$east_margin >= 0 && $east_margin <= 10 * $dbu && \
  $south_margin >= 0 && $south_margin <= 10 * $dbu}] \
  [format "east margin %.3f um, south margin %.3f um" [um $east_margin] [um $south_margin]]
set channels {}
for {set index 1} {$index < [llength $columns]} {incr index} {
  lappend channels [expr {[lindex $columns $index] - [lindex $columns $index-1] - $tile_width}]
}
lappend channels [expr {[lindex $rows 1] - [lindex $rows 0] - $tile_height}]
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
judge "tile channels" [expr {$narrowest > 0 && $widest <= 10 * $dbu}] \
  [format "%.3f to %.3f um" [um $narrowest] [um $widest]]

# straight seams
# Every net between two tiles joins pins of the same track: the same y across a column channel and
# the same x across the row channel.
set seam_nets 0
set worst_offset 0
set worst_net ""
foreach net [$block getNets] {
  set pins [lmap iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "gemm_tile"} continue
    set iterm
  }]
  if {[llength $pins] != 2} continue
  lassign $pins first second
  if {[$first getInst] eq [$second getInst]} continue
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  if {[[[$first getInst] getBBox] xMin] == [[[$second getInst] getBBox] xMin]} {
    set offset [expr {abs([center_x $first_box] - [center_x $second_box])}]
  } else {
    set offset [expr {abs([center_y $first_box] - [center_y $second_box])}]
  }
  incr seam_nets
  if {$offset > $worst_offset} {
    set worst_offset $offset
    set worst_net [$net getName]
  }
}
judge "straight seams" [expr {$seam_nets > 0 && $worst_offset == 0}] \
  [format "%d tile-to-tile nets, largest offset %.3f um %s" $seam_nets [um $worst_offset] $worst_net]

# macro orientation
# Mirroring only, and the pin edge (west in R0 and MX, east in MY and R180) faces the cells it is
# wired to: the drivers of its inputs and the loads of its outputs, on average.
set turned {}
set facing_away {}
foreach sram $srams {
  set orient [$sram getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend turned "[$sram getName] $orient"
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram || [[$inst getMaster] isBlock]} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      set sum [expr {$sum + [center_x [$inst getBBox]]}]
      incr count
    }
  }
  set middle [center_x [$sram getBBox]]
  set west_pins [expr {$orient in {R0 MX}}]
  if {$count == 0 || ($west_pins && $sum / $count > $middle) || (!$west_pins && $sum / $count < $middle)} {
    lappend facing_away "[$sram getName] $orient"
  }
}
judge "macros mirrored only" [expr {[llength $srams] == 14 && ![llength $turned]}] \
  "[llength $srams] SRAM macros [join $turned {, }]"
judge "macro pins face their logic" [expr {![llength $facing_away]}] \
  [expr {[llength $facing_away] ? [join $facing_away {, }] : "all [llength $srams]"}]

# pin sides
set sides {north {op_* clk rst_n} west {res_* ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_in* ring_scan_in*}
  east {scan_out* ring_scan_out*}}
set misplaced {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend signal_layers [[$shape getTechLayer] getName]
    }
  }
  set side ""
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name on [expr {$side eq {} ? {no edge} : $side}]"
  }
}
judge "pin sides" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "[llength [$block getBTerms]] ports"}]

# routing layers
# Signals stay on M1 to M7 and the supply pins are on M9, with no supply metal on M7.
set signal_layers [lsort -unique $signal_layers]
set high_signals [lsearch -all -inline -regexp $signal_layers {^M[89]$|^Pad$}]
judge "signal pin layers" [expr {![llength $high_signals]}] "pins on $signal_layers"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge "supply pins on M9" [expr {$supply_layers eq "M9"}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}]"
set wired_layers {}
set m7_vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend wired_layers [[$shape getTechLayer] getName]
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] in {M6 M7} || [[$via getTopLayer] getName] eq "M7"} {
        lappend m7_vias [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
set wired_layers [lsort -unique $wired_layers]
judge "supply straps" [expr {"M7" ni $wired_layers && "M8" in $wired_layers && "M9" in $wired_layers}] \
  "straps on $wired_layers"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] in {M8 M9 Pad}} {
      incr high_wires
    }
  }
}
judge "signal wires at or below M7" [expr {$high_wires == 0}] "$high_wires wires above M7"

# M7 bands
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [$m7 getPitch]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend bands [list [$box xMin] [$box xMax]]
}
set blocked 0
set last_end [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  set low [expr {max($low, $last_end)}]
  if {$high > $low} {
    incr blocked [expr {$high - $low}]
    set last_end $high
  }
}
set share [expr {100.0 * $blocked / [$die getDX]}]
set vias_in_bands 0
foreach via $m7_vias {
  lassign $via via_low via_high
  foreach band $bands {
    lassign $band low high
    if {$via_high > $low && $via_low < $high} {
      incr vias_in_bands
    }
  }
}
judge "M7 kept free in bands" [expr {[llength $bands] >= 3 && $share >= 100.0 / 3 && $vias_in_bands == 0}] \
  [format "%d bands, %.1f%% of the M7 tracks, %d of %d supply vias through M7 in a band" [llength $bands] \
    $share $vias_in_bands [llength $m7_vias]]

# keep-outs
# No cell but taps in the channels between tiles or south of the array before the clock tree.
set keep_outs {}
for {set index 1} {$index < [llength $columns]} {incr index} {
  set low [expr {[lindex $columns $index-1] + $tile_width}]
  lappend keep_outs [list $low [$die yMin] [lindex $columns $index] [expr {[lindex $rows 1] + $tile_height}]]
}
lappend keep_outs [list [lindex $columns 0] [expr {[lindex $rows 0] + $tile_height}] \
  [expr {[lindex $columns end] + $tile_width}] [lindex $rows 1]]
lappend keep_outs [list [lindex $columns 0] [$die yMin] [$die xMax] [lindex $rows 0]]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      lappend intruders [$inst getName]
    }
  }
}
judge "channels free of cells" [expr {![llength $intruders]}] \
  "[llength $intruders] cells [join [lrange $intruders 0 4] {, }]"

# scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain $master
  } elseif {[string match SDF* $master]} {
    incr scan
  }
}
judge "every flop a scan flop" [expr {![llength $plain] && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain [lsort -unique $plain]"

# scan chains of the top's own logic
# Each chain runs in one clock domain from its scan input to its scan output, through buffers that
# repair may have added, and every scan flop of the top is on exactly one chain.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[$net getBTermCount] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc chain_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {$name eq "SI"} {
      lappend found $pin
    } elseif {$name eq "A" && [repeater $inst]} {
      set found [concat $found [chain_loads [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

proc reaches {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "A" && [repeater $inst] && [reaches [[$inst findITerm Y] getNet] $target]} {
      return 1
    }
  }
  return 0
}

set on_chain {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set on_chain [$inst getName] 0
  }
}
set chain_faults {}
set lengths {}
foreach {input output domain} {
  scan_in[8] scan_out[8] clk scan_in[9] scan_out[9] clk scan_in[10] scan_out[10] clk
  scan_in[11] scan_out[11] clk ring_scan_in[2] ring_scan_out[2] ring_clk
} {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set domains {}
  set last ""
  while {[llength [set loads [chain_loads $net]]] == 1} {
    set last [[lindex $loads 0] getInst]
    if {[dict get $on_chain [$last getName]]} {
      lappend chain_faults "[$last getName] is on two chains"
      break
    }
    dict set on_chain [$last getName] 1
    dict set domains [clock_port $last] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {[llength $loads] > 1} {
    lappend chain_faults "the chain from $input forks after $length flops"
  } elseif {![reaches $net [[$block findBTerm $output] getNet]]} {
    lappend chain_faults "the chain from $input ends after $length flops, short of $output"
  }
  if {$length && [dict keys $domains] ne $domain} {
    lappend chain_faults "the chain from $input runs in [dict keys $domains], not $domain alone"
  }
  if {$last ne "" && [regexp {(^|\.)meta(\$|$)} [$last getName]]} {
    lappend chain_faults "the chain from $input ends on the synchronizer stage [$last getName]"
  }
  lappend lengths "$input $length"
}
set loose [dict keys [dict filter $on_chain value 0]]
if {[llength $loose]} {
  lappend chain_faults "[llength $loose] scan flops on no chain, such as [lindex $loose 0]"
}
judge "scan chains of the top" [expr {![llength $chain_faults]}] \
  [join [concat [list [join $lengths {, }]] $chain_faults] {; }]

# spare cells
# Every group is whole, tied and open, and the count stands apart from the top's own cells. The DEF
# carries no dont_touch, which the placement stage sets on every spare as it makes it.
set census [spare_census $block]
set own_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![spare_cell $inst] && ![[$inst getMaster] isBlock] && $type ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr own_cells
  }
}
judge "spare cells" [expr {[dict get $census groups] > 0 && ![llength [dict get $census faults]]}] \
  [format "%d groups, %d gates (%.2f%% of %d own cells) and %d tie cells, largest register distance %.1f um%s" \
    [dict get $census groups] [dict get $census gates] [expr {100.0 * [dict get $census gates] / max(1, $own_cells)}] \
    $own_cells [dict get $census ties] [dict get $census reach] \
    [expr {[llength [dict get $census faults]] ? "; [join [lrange [dict get $census faults] 0 4] {; }]" : ""}]]

puts "$passed passed, [llength $faults] failed"
if {[llength $faults]} {
  error "floorplan targets missed: [join $faults {, }]"
}
