proc bus_names {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# The tile output pin behind a port, through at most one buffer or inverter.
proc tile_pin_of {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set hop 0} {$hop < 2} {incr hop} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "gemm_tile" && [$iterm isOutputSignal]} {
        return $iterm
      }
      if {[$iterm isOutputSignal] && [llength [$master getMTerms]] <= 4} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isInputSignal]} {
            set next [$other getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return ""
}

# scan outputs of the tile rows
# Each leaves the east edge on the track of the tile (r, 3) pin that drives it, so it runs straight
# across the 5 um margin.
set free_east {}
foreach port [concat [bus_names scan_out 12] [bus_names ring_scan_out 3]] {
  set iterm [tile_pin_of $port]
  if {$iterm eq ""} {
    lappend free_east $port
    continue
  }
  set box [$iterm getBBox]
  set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name $port -layer [$layer getName] -location [list [expr {$die_width - 0.1}] $y] \
    -force_to_die_boundary
}

# north edge: clock, reset and the operand stream above the load unit
# In arrangement B the operand pins span the raw memories, whose write pins face the first channel, and
# the load unit sits under them in the north strip. In arrangement A the raw memories reach the north
# edge, so the operand pins stand over the feeder gap and tile column 0, above the load unit's strip,
# and the clock and reset take the feeder gap's west end.
set operand_ports [concat [bus_names op_tdata 128] {op_tvalid op_tlast op_tready} \
  [lrange [bus_names op_tdata 256] 128 end]]
set operand_span [expr {2 * $raw_width + $raw_channel}]
if {$arrangement eq "A"} {
  set operand_west [expr {$array_x - 2}]
  set_io_pin_constraint -pin_names $operand_ports -region top:$operand_west-[expr {$operand_west + $operand_span}]
  set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$leg_east + 1}]-[expr {$operand_west - 1}]
} else {
  set_io_pin_constraint -pin_names $operand_ports -region top:2-$operand_span
  set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$leg_east}]-[expr {$array_x + 10}]
}
set_io_pin_constraint -pin_names $operand_ports -group -order

# west edge, north to south: scan inputs, result stream, ring
# The raw operand memory stands flush with the west edge above the south band, so the pins stay below it.
set scan_ports [concat scan_en [bus_names scan_in 12] [bus_names ring_scan_in 3]]
set result_ports [concat {res_tready res_tvalid res_tlast} [bus_names res_tdata 256]]
set ring_ports [concat {ring_clk ring_rst_n ring_in_valid} [bus_names ring_in_data 16] \
  {ring_out_valid} [bus_names ring_out_data 16]]
set west_top [expr {$north_band - 2}]
# In arrangement B the raw operand memory covers the west edge from the band gap up to the load unit's
# strip. A scan input whose tile pin in row 0 lies nearer the strip than the band gap takes the strip's
# part of the west edge, and the rest stay in the band gap.
proc tile_pin_y_of_input {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "gemm_tile" && [regexp {0_\d$} [$inst getName]]} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
  }
  return ""
}
set row0_scan {}
if {$arrangement eq "B"} {
  set strip_bottom [expr {$north_band + $raw_height + 2}]
  foreach port $scan_ports {
    set y [tile_pin_y_of_input $port]
    if {$y ne "" && $strip_bottom - $y < $y - $west_top} {
      lappend row0_scan $port
    }
  }
  set_io_pin_constraint -pin_names $row0_scan -region left:$strip_bottom-[expr {$strip_bottom + 12}]
}
set band_scan [lmap port $scan_ports { if {$port in $row0_scan} continue; set port }]
set_io_pin_constraint -pin_names $band_scan -region left:[expr {$west_top - 10}]-$west_top
set_io_pin_constraint -pin_names $result_ports -region left:20-[expr {$west_top - 12}]
set_io_pin_constraint -pin_names $result_ports -group -order
set_io_pin_constraint -pin_names $ring_ports -region left:2-18

# east edge: scan outputs of the top's own chains, beside the north strip
if {[llength $free_east]} {
  set_io_pin_constraint -pin_names $free_east -region right:[expr {$tile_top + 2}]-[expr {$die_height - 2}]
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
