source flow/spare_cells.tcl

# Spare groups go on a grid of cells pitch_x by pitch_y over the core, one group in every grid cell
# that has room for it in a row clear of macros, blockages and regions, at the free place nearest the
# cell's centre. The pitches are whole rows and sites, so no row straddles two grid rows. The insertion
# runs in a proc so that its variables stay out of the placement script that sources it.
proc insert_spares {block pitch_x pitch_y} {
  global spare_mix spare_tie
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]

  # cells of a group in a row, the tie cell in the middle
  set cells {}
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index [$db findMaster $master]]
    }
  }
  set cells [linsert $cells [expr {[llength $cells] / 2}] [list tie [$db findMaster $spare_tie]]]
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }

  # keep-outs
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # free stretches of the rows, by grid cell
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $keep_outs {
      lassign $keep_out x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
      set cut {}
      foreach stretch $stretches {
        lassign $stretch low high
        if {$x1 <= $low || $x0 >= $high} {
          lappend cut $stretch
          continue
        }
        if {$x0 > $low} {
          lappend cut [list $low $x0]
        }
        if {$x1 < $high} {
          lappend cut [list $x1 $high]
        }
      }
      set stretches $cut
    }

    set site [[$row getSite] getWidth]
    set row_x [$box xMin]
    set grid_row [expr {([$box yMin] - [$core yMin]) / $step_y}]
    set centre_y [expr {[$core yMin] + ($grid_row + 0.5) * $step_y}]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach stretch $stretches {
      lassign $stretch low high
      set first [expr {($low - [$core xMin]) / $step_x}]
      set last [expr {($high - 1 - [$core xMin]) / $step_x}]
      for {set column $first} {$column <= $last} {incr column} {
        set cell_low [expr {max($low, [$core xMin] + $column * $step_x)}]
        set cell_high [expr {min($high, [$core xMin] + ($column + 1) * $step_x)}]
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set x [expr {max($cell_low, min($cell_high - $width, round($centre_x - $width / 2.0)))}]
        set x [expr {$row_x + int(ceil(double($x - $row_x) / $site)) * $site}]
        if {$x + $width > $cell_high} {
          set x [expr {$x - $site}]
        }
        if {$x < $cell_low} continue
        set distance [expr {abs($x + $width / 2.0 - $centre_x) + abs($row_y - $centre_y)}]
        if {![dict exists $best "$grid_row $column"] || $distance < [lindex [dict get $best "$grid_row $column"] 0]} {
          dict set best "$grid_row $column" [list $distance $row $x]
        }
      }
    }
  }

  # groups, tie nets and dont_touch
  set group 0
  foreach key [lsort -dictionary [dict keys $best]] {
    lassign [dict get $best $key] distance row x
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    foreach cell $cells {
      lassign $cell kind master
      set name [expr {$kind eq "tie" ? "spare_${group}_tie" : "spare_${group}_$kind"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr group
  }
  puts [format "spare grid: %.3f x %.3f um, %d x %d grid cells, %d of them with room for a group" $pitch_x \
    $pitch_y [expr {int(ceil(double([$core dx]) / $step_x))}] [expr {int(ceil(double([$core dy]) / $step_y))}] $group]

  set census [spare_census $block]
  puts [spare_line $census]
  if {[llength [dict get $census faults]]} {
    error "spare cells: [join [dict get $census faults] {; }]"
  }
}

# pitch by level
# the tile's core of 42.768 x 84.240 um divides into 3 x 6 grid cells, and the top's pitch of 27.54 um
# gives its L about as many gates as the tile's grid does, 1% of the level's own cells
insert_spares [ord::get_db_block] {*}[dict get {gemm_tile {14.256 14.04} gemm {27.54 27.54}} \
  [[ord::get_db_block] getName]]
