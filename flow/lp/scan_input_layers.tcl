# scan inputs into the tiles
# The west pins of the scan inputs into tile column 0 lie about 195 um of wire from the tiles' own scan
# pins, which took about 190 ps of their 445 ps budget in func on the lower layers. These nets, and the
# buffers that repair puts on them, keep to the upper layers, whose wire has up to 40% less resistance.
set scan_input_nets {}
foreach port [get_ports scan_in*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "gemm_tile"} {
      lappend scan_input_nets [$net getName]
      break
    }
  }
}
if {[llength $scan_input_nets] != 8} {
  error "scan inputs into tiles: [llength $scan_input_nets] nets found, 8 expected"
}
set_net_routing -layers $::env(SCAN_INPUT_LAYERS) [get_nets $scan_input_nets]
puts "scan inputs into tiles on $::env(SCAN_INPUT_LAYERS): [lsort -dictionary $scan_input_nets]"
