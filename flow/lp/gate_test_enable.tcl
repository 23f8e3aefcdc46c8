# clock gates of synthesis
# Synthesis ties the test enable of the gates that it adds low, which would stop the registers behind
# them in scan shift. Each takes scan_en, as the RTL's own gates do, and a tie cell left without a load
# goes.
set gates_joined 0
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_joined
  if {$tie_net eq "NULL"} {
    continue
  }
  set loads 0
  set ties {}
  foreach term [$tie_net getITerms] {
    if {[$term isOutputSignal]} {
      lappend ties [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "[$inst getName]: its test enable came from [[$tie getMaster] getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
      incr ties_removed
    }
    odb::dbNet_destroy $tie_net
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    error "[$inst getName]: test enable not on scan_en"
  }
}
puts "clock gates joined to scan_en: $gates_joined, tie cells removed: $ties_removed"
