# group contents
# every group holds these gates and one tie cell, all RVT; the names are spare_<group>_<kind>_<n>,
# spare_<group>_tie and the tie net spare_<group>_low
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  ao21 AO21x1_ASAP7_75t_R 1
  oa21 OA21x2_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

proc spare_cell {inst} {
  string match spare_* [$inst getName]
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# spare census
# Returns a dict: groups, gates, ties, loose (spares under no dont_touch), faults, reach (largest
# distance in um from a register to the centre of its nearest group, x plus y) and farthest (that
# register).
proc spare_census {block} {
  global spare_mix spare_tie
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  set faults {}
  set loose 0
  foreach inst [$block getInsts] {
    if {![spare_cell $inst]} continue
    if {![regexp {^spare_(\d+)_([a-z]+[0-9]*)(?:_\d+)?$} [$inst getName] -> group kind]} {
      lappend faults "[$inst getName] is not named as a spare"
      continue
    }
    dict lappend groups $group [list $kind $inst]
    if {![$inst isDoNotTouch]} {
      incr loose
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "[$inst getName] is not placed"
    }
  }

  set gates 0
  set ties 0
  set centres {}
  dict for {group members} $groups {
    set expected [list tie $spare_tie]
    foreach {kind master count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        lappend expected $kind $master
      }
    }
    set found {}
    set tie_net NULL
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member kind inst
      lappend found $kind [[$inst getMaster] getName]
      lassign [box_centre [$inst getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {$kind eq "tie"} {
        set tie_net [[$inst findITerm L] getNet]
        incr ties
      } else {
        incr gates
      }
    }
    if {[lsort [lmap {kind master} $found { list $kind $master }]] ne \
        [lsort [lmap {kind master} $expected { list $kind $master }]]} {
      lappend faults "group $group holds [lsort [lmap {kind master} $found { set master }]]"
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]

    # every input on the group's tie net, every output open
    foreach member $members {
      lassign $member kind inst
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($tie_net eq "NULL" || $net ne $tie_net)} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on the tie net of group $group"
        } elseif {$kind ne "tie" && [$iterm isOutputSignal] && $net ne "NULL"} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }

  # reach from the registers
  set reach 0.0
  set farthest ""
  if {[llength $centres]} {
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [spare_cell $inst]} continue
      lassign [box_centre [$inst getBBox]] x y
      set nearest Inf
      foreach centre $centres {
        lassign $centre group_x group_y
        set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
      }
      if {$nearest > $reach} {
        set reach $nearest
        set farthest [$inst getName]
      }
    }
  }

  dict create groups [dict size $groups] gates $gates ties $ties loose $loose faults $faults \
    reach [expr {$reach / $dbu}] farthest $farthest
}

proc spare_line {census} {
  format "spare cells: %d groups, %d gates and %d tie cells, largest register distance %.1f um (%s)" \
    [dict get $census groups] [dict get $census gates] [dict get $census ties] [dict get $census reach] \
    [dict get $census farthest]
}
