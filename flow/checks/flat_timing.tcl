set start [clock seconds]

# settings
# The constraints, the period and the limits can be set from the environment. Their defaults are those
# of releases 1.1 and 1.2, so that these are judged as before. The period is the one that the functional
# constraints must give clk.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set period [setting FLAT_PERIOD 889]
set skew_limit [setting FLAT_SKEW_LIMIT 90]
set late_limit [setting FLAT_LATE_LIMIT 25]
set insertion_limit [setting FLAT_INSERTION_LIMIT 595]
set lead_window [setting FLAT_LEAD_WINDOW {55 65}]
foreach value [list $period $skew_limit $late_limit $insertion_limit {*}$lead_window] {
  if {![string is double -strict $value]} {
    puts "flat_timing: FAIL, setting '$value' is not a number"
    exit 1
  }
}
if {[llength $lead_window] != 2} {
  puts "flat_timing: FAIL, FLAT_LEAD_WINDOW ($lead_window) is not a pair of leads"
  exit 1
}

# views of both levels, and the constraints of each mode
set views {}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![file readable $path]} {
    puts "flat_timing: FAIL, $name ($path) cannot be read"
    exit 1
  }
  dict set views $name $path
}
set modes [list shift [setting FLAT_SHIFT_SDC constraints/gemm_shift.sdc] func [setting FLAT_FUNC_SDC constraints/gemm_func.sdc]]
foreach {mode constraints} $modes {
  if {![file readable $constraints]} {
    puts "flat_timing: FAIL, the constraints of $mode ($constraints) cannot be read"
    exit 1
  }
}

# libraries by corner
# The top may use SLVT where the tile does not, so every flavour is read. The memories have a typical
# view only, which serves both corners.
source flow/common.tcl
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} $lib_groups {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_verilog [dict get $views TILE_NETLIST]
read_verilog [dict get $views TOP_NETLIST]

proc worst_path {delay corner args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_ends {path} {
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# modes
# Each mode links the design again, which deletes the constraints and parasitics of the mode before, so
# no clock, case value or port delay of one mode reaches the other. func is timed last, so that the
# clock arrivals below are taken in it.
set failed 0
set worst_setup ""
set worst_hold ""
foreach {mode constraints} $modes {
  link_design gemm
  if {[llength [all_clocks]]} {
    puts "flat_timing: FAIL, clocks of the previous mode remain after linking for $mode"
    exit 1
  }

  # parasitics, each tile with its own
  read_spef [dict get $views TOP_SPEF]
  set tiles {}
  foreach cell [get_cells u_tile_*] {
    if {[regexp {^u_tile_(\d)_(\d)$} [get_full_name $cell] -> row column]} {
      dict set tiles $row,$column [get_full_name $cell]
      read_spef -path [get_full_name $cell] [dict get $views TILE_SPEF]
    }
  }
  if {[dict size $tiles] != 8} {
    puts "flat_timing: FAIL, [dict size $tiles] tile instances instead of 8"
    exit 1
  }

  # constraints
  # The port delays count from the mean clock arrival at the registers, which the constraints take from
  # the propagated tree only once the tree is declared built. They are read after the parasitics, as
  # sign-off reads them, so that the mean is that of the extracted layout.
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  if {$mode eq "func"} {
    set clock_period [get_property [get_clocks clk] period]
    puts [format "flat_timing: func  constraints %s, clk period %g ps (expected %g)" $constraints $clock_period $period]
    if {abs($clock_period - $period) > 0.01} {
      puts "flat_timing: FAIL, the constraints of func give clk a period other than $period ps"
      exit 1
    }
  }

  # seams
  # each seam is judged on the paths that cross it in either direction, setup at SS and hold at FF
  set top_cells [get_cells -filter "ref_name != gemm_tile" *]
  set seams {}
  for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      set here [dict get $tiles $row,$column]
      if {$column < 3} {
        lappend seams "tile ($row,$column) and ($row,[expr {$column + 1}])" $here [dict get $tiles $row,[expr {$column + 1}]] both
      }
      if {$row == 0} {
        lappend seams "tile (0,$column) and (1,$column)" $here [dict get $tiles 1,$column] both
        lappend seams "feeders into tile (0,$column)" top $here in
      }
    }
  }
  lappend seams "feeders into tile (1,0)" top [dict get $tiles 1,0] in
  lappend seams "tile (0,0) into the top" [dict get $tiles 0,0] top out
  lappend seams "tile (1,0) into the top" [dict get $tiles 1,0] top out

  foreach {name first second direction} $seams {
    set cells {}
    foreach instance [list $first $second] {
      lappend cells [expr {$instance eq "top" ? $top_cells : [get_cells $instance/*]}]
    }
    lassign $cells first_cells second_cells
    set pairs [list $first_cells $second_cells]
    if {$direction eq "both"} {
      lappend pairs $second_cells $first_cells
    }
    set slacks {}
    foreach {delay corner} {max slow min fast} {
      set worst ""
      foreach {from to} $pairs {
        set path [worst_path $delay $corner -from $from -to $to]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
          set worst [get_property $path slack]
        }
      }
      lappend slacks $worst
    }
    lassign $slacks setup hold
    if {$setup eq "" || $hold eq ""} {
      puts [format "flat_timing: %-5s seam %-30s no timed path" $mode $name]
      set failed 1
      continue
    }
    set verdict [expr {$setup < 0 || $hold < 0 ? "fails" : "meets"}]
    puts [format "flat_timing: %-5s seam %-30s setup %8.1f ps (SS), hold %7.1f ps (FF), %s" $mode $name $setup $hold $verdict]
    if {$verdict eq "fails"} {
      set failed 1
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }

  # whole design
  # every timed path of the flat design, reported but not judged, since sign-off judges each level
  foreach {check delay corner} {setup max slow hold min fast} {
    set path [worst_path $delay $corner]
    if {$path eq ""} {
      puts "flat_timing: $mode whole design has no timed $check path"
      set failed 1
      continue
    }
    puts [format "flat_timing: %-5s whole design %-5s %8.1f ps (%s), %s" $mode $check \
      [get_property $path slack] [dict get {slow SS fast FF} $corner] [path_ends $path]]
  }

  # functional paths
  # the scan inputs carry a port budget in func too, so the worst path of the design can be a scan
  # input into a scan data pin; the worst setup without scan inputs and scan data pins is reported beside it
  if {$mode eq "func"} {
    set functional ""
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1] {
      set path_start [get_full_name [get_property $path startpoint]]
      set path_end [get_full_name [get_property $path endpoint]]
      if {[string match scan_in* $path_start] || [string match ring_scan_in* $path_start] || [string match */SI $path_end]} continue
      if {$functional eq "" || [get_property $path slack] < [get_property $functional slack]} {
        set functional $path
      }
    }
    if {$functional eq ""} {
      puts "flat_timing: FAIL, func has no functional setup path among the 2000 worst endpoints"
      set failed 1
    } else {
      puts [format "flat_timing: func  functional paths setup %8.1f ps (SS), %s" [get_property $functional slack] \
        [path_ends $functional]]
    }
  }
}

# clock arrival at every sink of clk, SS and FF
# The skew takes each sink midway between its early and late arrival, as the port budgets do, and the
# insertion takes the late arrival at SS. The memories are clocked early by design, and they count as
# sinks. A register of clk that is not reached by its rising edge has no arrival to read, and fails the
# check.
# The skew is split as the specification's Clocks section gives it: every memory clock pin 55 to 65 ps
# before the mean arrival at the flops (the top's own and the tiles'), and no flop more than 25 ps after
# that mean, so that the skew stays within 90 ps. Both parts are judged at SS, and the arrivals of
# each class are reported at SS and FF: the top's flops, its port registers (those that a port reaches
# or that reach a port, in the top or in a tile), the tile flops and the memory clock pins.
set sinks [all_registers -clock_pins -clock clk]
set memory_pins {}
set memory_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
  if {[get_property $pin is_clock]} {
    if {[get_full_name $pin] ni $memory_pins} {
      lappend sinks $pin
      lappend memory_pins [get_full_name $pin]
    }
  } elseif {[get_property $pin direction] eq "input"} {
    lappend memory_inputs $pin
  }
}

# hold at the memory inputs, FF
# The memory clocks' lead is what keeps their inputs out of hold repair, so hold into them is reported
# on its own, and judged like any other path.
set path [worst_path min fast -to $memory_inputs]
if {$path eq ""} {
  puts "flat_timing: FAIL, no timed hold path into a memory input"
  set failed 1
} else {
  puts [format "flat_timing: func  hold into the memory inputs %8.1f ps (FF), %s" [get_property $path slack] [path_ends $path]]
  if {[get_property $path slack] < 0} {
    set failed 1
  }
}
set port_registers {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_inputs $port
  }
}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]] {
  set cell [get_full_name $pin]
  regsub {/[^/]+$} $cell {} cell
  dict set port_registers $cell 1
}
proc sink_class {name} {
  regsub {/[^/]+$} $name {} cell
  if {$name in $::memory_pins} {
    return memory
  } elseif {[dict exists $::port_registers $cell]} {
    return port
  } elseif {[regexp {^u_tile_\d_\d/} $name]} {
    return tile
  }
  return top
}
set classes {top "the top's flops" port "port registers" tile "tile flops" memory "memory clock pins"}
set unread {}
set insertion 0
set tile_sinks 0
set arrivals [dict create slow {} fast {}]
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set class [sink_class $name]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\(clk \^\) r (-?\d+\.?\d*):(-?\d+\.?\d*)} $text -> early late]} {
      if {$corner eq "slow"} {
        lappend unread $name
      }
      continue
    }
    dict set arrivals $corner $class [concat [expr {[dict exists $arrivals $corner $class] ? [dict get $arrivals $corner $class] : {}}] [list [list [expr {($early + $late) / 2}] $name]]]
    if {$corner eq "slow" && $class in {tile port} && [regexp {^u_tile_\d_\d/} $name]} {
      set insertion [expr {max($insertion, $late)}]
      incr tile_sinks
    }
  }
}
set read [llength [concat {*}[dict values [dict get $arrivals slow]]]]
puts "flat_timing: clk sinks found [dict size $seen], read $read"
if {[llength $unread]} {
  puts "flat_timing: [llength $unread] clk sinks have no rising clk arrival at SS, the first [lindex $unread 0]"
  set failed 1
}
if {!$read || !$tile_sinks || ![dict exists $arrivals slow memory]} {
  puts "flat_timing: FAIL, no clock arrival at the sinks of clk, the tile flops or the memories"
  exit 1
}
proc values_of {entries} {
  lmap entry $entries { lindex $entry 0 }
}
foreach corner {slow fast} {
  set flops {}
  foreach class {top port tile} {
    if {[dict exists $arrivals $corner $class]} {
      lappend flops {*}[values_of [dict get $arrivals $corner $class]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  dict set means $corner $mean
  set corner_name [dict get {slow SS fast FF} $corner]
  puts [format "flat_timing: %s mean arrival at %d flops %.1f ps" $corner_name [llength $flops] $mean]
  foreach {class label} $classes {
    if {![dict exists $arrivals $corner $class]} {
      puts "flat_timing: $corner_name $label: none"
      continue
    }
    set entries [lsort -real -index 0 [dict get $arrivals $corner $class]]
    set values [values_of $entries]
    puts [format "flat_timing: %s %-18s %6d, %7.1f to %7.1f ps, mean %7.1f, from the flop mean %+6.1f to %+6.1f ps (latest %s)" \
      $corner_name $label [llength $values] [lindex $values 0] [lindex $values end] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {[lindex $values 0] - $mean}] \
      [expr {[lindex $values end] - $mean}] [lindex $entries end 1]]
  }
}
set mean [dict get $means slow]
set all [concat {*}[lmap {class entries} [dict get $arrivals slow] { values_of $entries }]]
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set latest -Inf
foreach class {top port tile} {
  if {[dict exists $arrivals slow $class]} {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}[values_of [dict get $arrivals slow $class]]])}]
  }
}
set late [expr {$latest - $mean}]
set leads_outside 0
foreach entry [lsort -index 1 [dict get $arrivals slow memory]] {
  lassign $entry arrival name
  set lead [expr {$mean - $arrival}]
  set inside [expr {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]}]
  if {!$inside} {
    incr leads_outside
  }
  puts [format "flat_timing: SS memory clock %-36s %7.1f ps, %5.1f ps before the flop mean%s" $name $arrival $lead \
    [expr {$inside ? "" : ", outside $lead_window"}]]
}
puts [format "flat_timing: clk skew %.1f ps over %d sinks (limit %g), latest flop %.1f ps after the mean (at most %g), memory leads outside %g to %g ps: %d, insertion %.1f ps at %d tile flops (limit %g)" \
  $skew $read $skew_limit $late $late_limit {*}$lead_window $leads_outside $insertion $tile_sinks $insertion_limit]
if {$skew > $skew_limit || $late > $late_limit || $leads_outside || $insertion > $insertion_limit} {
  set failed 1
}

puts "flat_timing: both modes timed in [expr {[clock seconds] - $start}] s"
if {$worst_setup eq ""} {
  set worst_setup NaN
  set worst_hold NaN
}
puts [format "flat_timing: %s worst seam setup %.1f ps at SS, hold %.1f ps at FF, skew %.1f ps, tile insertion %.1f ps" \
  [expr {$failed ? "FAIL" : "PASS"}] $worst_setup $worst_hold $skew $insertion]
exit $failed
