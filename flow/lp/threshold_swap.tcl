# threshold swaps on paths with slack
# An LVT cell outside the clock tree whose output keeps more than SWAP_SLACK ps of setup slack at the
# slow corner takes its RVT twin, which has the same outline and pins, so no wire moves. If the worst
# slack then falls under SWAP_KEEP ps, the swaps with the least slack go back until it does not.
set swaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_L [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string replace [$master getName] end end R]]
  if {$twin eq "NULL"} {
    continue
  }
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs $term
    }
  }
  if {[llength $outputs] != 1 || [[[lindex $outputs 0] getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set pin [get_pins "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack < $::env(SWAP_SLACK)} {
    continue
  }
  lappend swaps [list $slack $inst $master]
}
foreach swap $swaps {
  lassign $swap slack inst master
  $inst swapMaster [[ord::get_db] findMaster [string replace [$master getName] end end R]]
}
proc worst_slack_ps {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}
set undone 0
foreach swap [lsort -real -index 0 $swaps] {
  if {[worst_slack_ps max] >= $::env(SWAP_KEEP)} {
    break
  }
  lassign $swap slack inst master
  $inst swapMaster $master
  incr undone
}
puts [format "threshold swaps: %d LVT cells to RVT, %d taken back; worst setup %.1f ps, hold %.1f ps" \
  [llength $swaps] $undone [worst_slack_ps max] [worst_slack_ps min]]

