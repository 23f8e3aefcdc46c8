# pins of release 1.2, one by one
# Every top pin takes the name, layer and centre that release 1.2's pin order gives it, so that the
# grade drops into release 1.2's slot. A pin that the netlist lacks, or one left without a place,
# stops the floorplan.
set pin_sizes {M4 {0.084 0.024} M5 {0.024 0.084}}
set pin_file [open $::env(PIN_ORDER)]
set placed {}
foreach line [split [read $pin_file] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match side,* $line]} continue
  lassign [split $line ,] side position pin layer track x y
  if {[$block findBTerm $pin] eq "NULL"} {
    error "the pin order names $pin, which the netlist lacks"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [dict get $pin_sizes $layer]
  lappend placed $pin
}
close $pin_file

set signal_pins [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set unplaced [lmap pin $signal_pins { if {$pin in $placed} continue; set pin }]
if {[llength $unplaced] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "pins left without a place: $unplaced; pins placed: [llength $placed] of [llength $signal_pins]"
}
puts "pins: [llength $placed] placed from $::env(PIN_ORDER)"
