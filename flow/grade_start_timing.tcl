source flow/common.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set path_count $::env(PATH_COUNT)

# one corner a session
# Each session reads one corner's libraries alone, as sign-off times one corner at a time, so that no
# clock latency or view of the other corner can reach a figure of this one.
define_corners $corner
set kit_corner [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach {group date} $lib_groups {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$date.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
}

# layout
if {$level eq "gemm"} {
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TILE_LIB)
  source flow/top_lef.tcl
} else {
  read_lefs
  read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# constraints
# The port delays count from the mean clock arrival at the registers, so the tree is declared built and
# the constraints are read after the extraction, as sign-off reads them. The extraction is read again
# after them, because the timer takes a port load set after it only once it is read again.
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
read_spef $::env(SPEF)

proc cell_of {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {} name
  return $name
}

proc group_of {name} {
  regsub -all {\[\d+\]} $name {[*]} name
  regsub -all {_\d+_\d+} $name {_*_*} name
  return $name
}

# clock arrival at a register, early (min) or late (max), and none at a port
proc clock_arrival {pin kind} {
  set cell [cell_of $pin]
  if {$cell eq [get_full_name $pin]} {
    return ""
  }
  set clock_pin [get_pins -quiet $cell/CLK]
  if {![llength $clock_pin]} {
    return ""
  }
  return [format %.1f [get_property $clock_pin arrival_${kind}_rise]]
}

set file [open $::env(REPORT) w]
set period [get_property [get_clocks clk] period]
puts $file "level $level, corner $corner, constraints $::env(CONSTRAINTS), clk period [format %.0f $period] ps"
foreach {check delay} {setup max hold min} {
  puts $file [format "%s worst %.1f ps, total %.1f ps, %d endpoints below 0" $check [worst_slack -$delay] \
    [total_negative_slack -$delay] [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]]
}

# worst endpoints
# Each line gives the path's logic depth, its delay in cells and in wires after its start, the arrival at
# its start, the clock arrivals at its launch and capture registers as the check takes them (late and
# early for setup, early and late for hold), the largest fanout on it and the threshold flavours of its
# cells.
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]
set paths [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
puts $file "\n$path_count worst $check endpoints:"
puts $file [join {slack depth cell wire "start arrival" launch capture fanout RVT/LVT/SLVT start end} "\t"]
foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
  set points [get_property $path points]
  set cell_delay 0
  set wire_delay 0
  set depth 0
  set fanout 0
  set flavours {R 0 L 0 SL 0}
  set previous ""
  set last_stage ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [cell_of $pin]
    if {$previous ne ""} {
      lassign $previous previous_cell previous_arrival
      if {$cell eq $previous_cell} {
        set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
      }
      if {[get_property $pin direction] eq "output" && $cell ne [get_full_name $pin] && $cell ne $last_stage} {
        incr depth
        set last_stage $cell
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property [get_cells $cell] ref_name] -> flavour]} {
          dict incr flavours $flavour
        }
      }
    }
    if {[get_property $pin direction] eq "output" || $previous eq ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
      }
    }
    set previous [list $cell $arrival]
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set capture_kind [expr {$delay eq "max" ? "min" : "max"}]
  puts $file [join [list [format %.1f [get_property $path slack]] $depth [format %.1f $cell_delay] \
    [format %.1f $wire_delay] [format %.1f [get_property [lindex $points 0] arrival]] [clock_arrival $start $delay] \
    [clock_arrival $end $capture_kind] $fanout \
    [join [dict values $flavours] /] [get_full_name $start] [get_full_name $end]] "\t"]
}

# worst endpoints by group
# registers and ports of one bus or one array position fall into one group
puts $file "\nworst $check by start and end group, among the 2000 worst endpoints of each path group:"
set groups {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set key "[group_of [cell_of [get_property $path startpoint]]] -> [group_of [cell_of [get_property $path endpoint]]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 0]
  }
  lassign [dict get $groups $key] worst count failing
  dict set groups $key [list $worst [incr count] [expr {$failing + ($slack < 0)}]]
}
foreach {key value} $groups {
  puts $file [format "%8.1f ps %5d endpoints, %5d below 0  %s" {*}$value $key]
}

# paths in full
puts $file ""
close $file
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $::env(REPORT)
