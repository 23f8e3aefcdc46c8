# clock procedures of the top, read by the clock tree and ECO stages
# They read the timer of the stage that sources them: arrivals of the rising clock edge at the slow
# corner, with the stage's own parasitics.

proc pin_of {iterm} {
  sta::db_to_sta_pin $iterm
}

proc clock_arrival {iterm} {
  get_property [pin_of $iterm] arrival_max_rise
}

# flop arrivals across the hierarchy
# The skew across the hierarchy is split by the specification's Clocks section: the memory clock pins 55
# to 65 ps before the mean arrival at the flops, the top's and the tiles' alike, and no flop more than
# 25 ps after that mean. A tile's flops count here at its clock pin's arrival plus the tile's own tree,
# the midpoint of the earliest and latest clock tree paths of the tile's view at a 20 ps slew, and each
# tile has as many clk flops as its chains hold.
proc tile_tree_delay {} {
  set file [open $::env(TILE_LIB)]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in the tile's view $::env(TILE_LIB)"
  }
  set delays {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    set open [string first {values("} $text $at]
    if {$at < 0 || $open < 0} {
      error "no ${kind}_clock_tree_path of clk in the tile's view"
    }
    set close [string first {"} $text [expr {$open + 8}]]
    set values [string range $text [expr {$open + 8}] [expr {$close - 1}]]
    lappend delays [lindex [split $values ,] 3]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}
proc tile_flop_count {} {
  set count 0
  set file [open [file join [file dirname $::env(TILE_LEF)] scan_chains.txt]]
  foreach line [lrange [split [read $file] \n] 1 end] {
    if {[llength $line] == 4 && ![string match ring* [lindex $line 0]]} {
      incr count [lindex $line 2]
    }
  }
  close $file
  return $count
}

proc top_flop_pins {} {
  set found {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list [get_property $pin arrival_max_rise] $inst]
    }
  }
  return $found
}

proc flop_mean {} {
  set total 0.0
  set count 0
  foreach entry [top_flop_pins] {
    set total [expr {$total + [lindex $entry 0]}]
    incr count
  }
  foreach tile $::tiles {
    set total [expr {$total + $::tile_flops * ([clock_arrival [$tile findITerm clk]] + $::tile_tree)}]
    incr count $::tile_flops
  }
  expr {$total / $count}
}

set tune_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L \
  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tolerance 2.0
set late_allowance 4.0
proc line_head {driver} {
  set head [$driver findITerm A]
  while {1} {
    set source [[$head getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match *_clock_line* [[$source getInst] getName]]} break
    set head [[$source getInst] findITerm A]
  }
  return $head
}
proc best_size {cell pin target} {
  set best [[$cell getMaster] getName]
  set best_error [expr {abs([clock_arrival $pin] - $target)}]
  set best_ok [expr {[clock_arrival $pin] <= $target + $::late_allowance}]
  foreach master $::tune_cells {
    replace_cell [$cell getName] $master
    set arrival [clock_arrival $pin]
    set ok [expr {$arrival <= $target + $::late_allowance}]
    set error [expr {abs($arrival - $target)}]
    if {($ok && !$best_ok) || ($ok == $best_ok && $error < $best_error)} {
      set best $master
      set best_error $error
      set best_ok $ok
    }
  }
  replace_cell [$cell getName] $best
  return $best_error
}

