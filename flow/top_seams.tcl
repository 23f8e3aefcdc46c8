# seam wires
# Each net between facing pins of neighbouring tiles is drawn as one straight wire on the track of its
# pins and held as a special wire while the router works, so no other net can take its track and push
# it off. Afterwards it becomes an ordinary routed wire again, which extraction and sign-off read.

proc facing_pins {upper lower} {
  set first [[$upper getInst] getBBox]
  set second [[$lower getInst] getBBox]
  set first_pin [$upper getBBox]
  set second_pin [$lower getBBox]
  if {[$first xMin] == [$second xMin] && [$first yMin] != [$second yMin]} {
    if {[$first yMin] < [$second yMin]} {
      lassign [list $first $second $first_pin $second_pin] second first second_pin first_pin
    }
    return [expr {[$first_pin yMin] == [$first yMin] && [$second_pin yMax] == [$second yMax]}]
  }
  if {[$first yMin] == [$second yMin] && [$first xMin] != [$second xMin]} {
    if {[$first xMin] > [$second xMin]} {
      lassign [list $first $second $first_pin $second_pin] second first second_pin first_pin
    }
    return [expr {[$first_pin xMax] == [$first xMax] && [$second_pin xMin] == [$second xMin]}]
  }
  return 0
}

proc seam_nets {block} {
  set seams {}
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    if {[lsort -unique [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]] ne "gemm_tile"} continue
    if {[facing_pins {*}$iterms]} {
      lappend seams $net
    }
  }
  return $seams
}

# the straight span between the two pins: layer and box
proc seam_span {net} {
  lassign [$net getITerms] first second
  set layer [[[lindex [[$first getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set a [$first getBBox]
  set b [$second getBBox]
  if {[$a xMin] != [$b xMin] || [$a xMax] != [$b xMax]} {
    if {[$a yMin] != [$b yMin] || [$a yMax] != [$b yMax]} {
      error "seam net [$net getName]: its pins are on different tracks"
    }
  }
  set box [list [expr {min([$a xMin], [$b xMin])}] [expr {min([$a yMin], [$b yMin])}] \
    [expr {max([$a xMax], [$b xMax])}] [expr {max([$a yMax], [$b yMax])}]]
  list $layer $box
}

proc hold_seams {block} {
  set held 0
  foreach net [seam_nets $block] {
    lassign [seam_span $net] layer box
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer {*}$box NONE
    incr held
  }
  return $held
}

proc release_seams {block} {
  set released 0
  foreach net [seam_nets $block] {
    if {![$net isSpecial]} continue
    lassign [seam_span $net] layer box
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      $encoder addPoint [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    $encoder end
    incr released
  }
  return $released
}
