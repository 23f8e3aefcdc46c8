# hold buffers of the scan inputs
# Repair pads each scan input with four or five hold buffers for the -27 ps hop between tiles, and at
# the slow corner they cost the top's scan inputs into tile column 0 about 125 ps of their budget in
# func. Each is tried from the flop's end and goes if the fast corner keeps SCAN_HOLD_KEEP ps of hold
# there; the nets that the removed ones leave are routed again.
proc scan_input_chain {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set chain {}
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      error "$port: [llength $loads] loads on [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "SI"} {
      return [list $chain [$inst getName]]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "$port: [$inst getName] is no buffer"
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
}

proc scan_input_hold_slack {flop} {
  set path [find_timing_paths -to [get_pins "$flop/SI"] -path_delay min -corner fast -group_path_count 1]
  if {![llength $path]} {
    error "$flop/SI: no hold path"
  }
  get_property $path slack
}

set scan_hold_removed {}
foreach port {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {
  lassign [scan_input_chain $port] chain flop
  set escaped [string map {\\ {}} $flop]
  set before [scan_input_hold_slack $escaped]
  foreach buffer [lreverse $chain] {
    if {![string match hold* $buffer]} {
      continue
    }
    begin_trial
    remove_buffers $buffer
    if {[scan_input_hold_slack $escaped] < $::env(SCAN_HOLD_KEEP)} {
      end_trial -undo
    } else {
      end_trial -keep
      lappend scan_hold_removed $buffer
    }
  }
  puts [format "%s: hold at the fast corner %.1f ps before, %.1f ps after, into %s" $port $before \
    [scan_input_hold_slack $escaped] $escaped]
}
puts "scan input hold buffers removed: [llength $scan_hold_removed] ([join $scan_hold_removed { }])"

# the nets that the removed buffers joined
foreach port {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {
  lassign [scan_input_chain $port] chain flop
  set net [[$block findBTerm $port] getNet]
  dict set changed [$net getName] $net
  foreach buffer $chain {
    set net [[[$block findInst $buffer] findITerm Y] getNet]
    dict set changed [$net getName] $net
  }
}
