# M7 bands for the chip's buses
# One third of the M7 tracks over the whole block stay free for the chip: the die is cut into periods
# of about 480 tracks, and the middle third of each is blocked. The supply stacks of the grid keep out
# of the bands too.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set total_tracks [expr {int(($die_width - $m7_offset) / $m7_pitch) + 1}]
set periods [expr {max(1, round($total_tracks / 480.0))}]
set period_tracks [expr {$total_tracks / $periods}]
set band_tracks [expr {int(ceil($period_tracks / 3.0))}]
set band_period [expr {$period_tracks * $m7_pitch}]
set band_width [expr {$band_tracks * $m7_pitch}]
set band_start [expr {$m7_offset + ($period_tracks - $band_tracks) / 2 * $m7_pitch - $m7_pitch / 2}]
set m7_bands {}
for {set period 0} {$period < $periods} {incr period} {
  set x [expr {$band_start + $period * $band_period}]
  odb::dbObstruction_create $block $m7 [to_dbu $x] 0 [to_dbu [expr {$x + $band_width}]] [to_dbu $die_height]
  lappend m7_bands [list $x [expr {$x + $band_width}]]
}
puts [format "M7 bands: %d, %d of %d tracks kept free (%.1f%%)" $periods [expr {$periods * $band_tracks}] \
  $total_tracks [expr {100.0 * $periods * $band_tracks / $total_tracks}]]
