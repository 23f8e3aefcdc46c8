# tile clock feeds on the extracted wires (release 1.4, top ECO stage)
# The clock tree stage aims each tile's clock feed from estimated wires. In lp-1 the routed tree then
# moved the tile clock pins by 9 to 35 ps from there, unevenly, so that the tiles' flops spread over 46 ps
# and tile (1, 0)'s ended 30.8 ps after the flop mean in the flat timing, against at most 25 ps. Here each
# tile is aimed again on the routed wires, as the memory clocks are: its flops at the flop mean, those of
# column 0 COLUMN0_OFFSET later, as the clock tree stage aims them. A tile more than 3 ps off its aim has
# the delay buffer ahead of its feed resized, or one inserted there when it is early and has none, to
# whichever size lands it nearest. An inserted buffer that lands it no nearer is taken out again and the
# feed is sized instead; a delay buffer that leaves the tile late at every size is taken out, unless the
# tile then lands further off, and the feed is sized. Three rounds follow the flop mean as the tiles move
# it. The memory clocks that follow are aimed at the flop mean that results. Finer steps than the tree
# stage's serve here and for the memory clocks: every buffer from BUFx2 to BUFx16f in RVT and LVT.
set column0_offset $::env(COLUMN0_OFFSET)
if {![string is double -strict $column0_offset]} {
  error "COLUMN0_OFFSET ($column0_offset) is not a number"
}
set feed_tolerance 3.0
set tune_cells {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  foreach flavour {R L} {
    lappend tune_cells BUFx${size}_ASAP7_75t_$flavour
  }
}

set dbu [$block getDbUnitsPerMicron]
proc feed_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc feed_target {tile mean} {
  expr {$mean - $::tile_tree + ([regexp {_0$} [$tile getName]] ? $::column0_offset : 0)}
}

# takes a delay buffer out from ahead of a feed, and joins the feed to the buffer's input net
proc remove_delay {cell feed} {
  set head [$feed findITerm A]
  set output [[$cell findITerm Y] getNet]
  set input [[$cell findITerm A] getNet]
  $feed setDoNotTouch 0
  $cell setDoNotTouch 0
  $head disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $head connect $input
  $feed setDoNotTouch 1
}

set feeds_retuned 0
foreach round {1 2 3} {
  set mean [flop_mean]
  foreach tile $tiles {
    set pin [$tile findITerm clk]
    set target [feed_target $tile $mean]
    set error [expr {[clock_arrival $pin] - $target}]
    if {abs($error) <= $feed_tolerance} {
      puts [format "eco: round %d, %s flops %+.1f ps from their aim, kept" $round [$tile getName] $error]
      continue
    }
    set feed [[[$pin getNet] getFirstOutput] getInst]
    if {![regexp {_clk_feed\d+$} [$feed getName]]} {
      error "the clock pin of [$tile getName] is driven by [$feed getName], not by its feed"
    }
    set head [$feed findITerm A]
    set source [[$head getNet] getFirstOutput]
    set delay ""
    if {$source ne "NULL" && [regexp {_clk_feed_delay\d*$} [[$source getInst] getName]]} {
      set delay [$source getInst]
    }
    set steps {}
    if {$delay eq "" && $error < 0} {
      # early with no delay buffer: one is inserted ahead of the feed and sized
      lassign [feed_centre $feed] x y
      $feed setDoNotTouch 0
      set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [pin_of $head]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.3}]] \
        -buffer_name [$tile getName]_clk_feed_delay -net_name [$tile getName]_clk_feed_delay]]
      $feed setDoNotTouch 1
      set after [best_size $delay $pin $target]
      if {$after >= abs($error)} {
        # no delay buffer lands it nearer: its feed is sized instead
        remove_delay $delay $feed
        $feed setDoNotTouch 0
        best_size $feed $pin $target
        $feed setDoNotTouch 1
        lappend steps "no delay buffer lands it nearer, [$feed getName] [[$feed getMaster] getName]"
      } else {
        $delay setDoNotTouch 1
        lappend steps "[$delay getName] inserted as [[$delay getMaster] getName]"
        incr feeds_retuned
      }
    } else {
      if {$delay ne ""} {
        $delay setDoNotTouch 0
        set after [best_size $delay $pin $target]
        $delay setDoNotTouch 1
        lappend steps "[$delay getName] [[$delay getMaster] getName]"
        set kept [expr {[clock_arrival $pin] - $target}]
        if {$kept > $feed_tolerance} {
          # still late at its best size: the delay buffer goes, and comes back if that lands the tile
          # further off
          set name [$delay getName]
          set master [[$delay getMaster] getName]
          remove_delay $delay $feed
          if {abs([clock_arrival $pin] - $target) > abs($kept)} {
            lassign [feed_centre $feed] x y
            $feed setDoNotTouch 0
            set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [list [pin_of $head]] \
              -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.3}]] \
              -buffer_name [$tile getName]_clk_feed_delay -net_name [$tile getName]_clk_feed_delay]]
            $feed setDoNotTouch 1
            $delay setDoNotTouch 1
            lappend steps "kept, as without it the tile lands further off"
          } else {
            lappend steps "$name taken out"
          }
        }
      }
      if {[clock_arrival $pin] - $target > $feed_tolerance} {
        $feed setDoNotTouch 0
        best_size $feed $pin $target
        $feed setDoNotTouch 1
        lappend steps "[$feed getName] [[$feed getMaster] getName]"
      }
      incr feeds_retuned
    }
    puts [format "eco: round %d, %s flops %+.1f ps from their aim, now %+.1f: %s" $round [$tile getName] $error \
      [expr {[clock_arrival $pin] - $target}] [join $steps ", "]]
  }
}
set flop_mean [flop_mean]
puts [format "eco: tile clock feeds changed: %d, flop mean now %.1f ps" $feeds_retuned $flop_mean]
