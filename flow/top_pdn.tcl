# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, M5 and M6 straps for the cells and SRAM pins, M8 and M9 from the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0

# M6 pairs
# Every other gap between the M6 pairs holds a second pair, and the gaps between keep room for M8.
set m6_width 0.544
set m6_pitch 8.64
set m6_offset 1.0
set m6_pair 1.44
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pair - $m6_width}] -pitch $m6_pitch \
  -offset [expr {$m6_offset + 0.75 * $m6_pitch - $m6_pair / 2}]

# M8 straps
# Each M8 strap is centred in a gap between M6 straps, because an M8 strap within about 1 um of an M6
# strap makes pdngen drop the M6 to M9 stacks along it as obstructed.
set m8_width 1.6
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch - $m8_width}] \
  -pitch [expr {2 * $m6_pitch}] -offset [expr {$m6_offset + $m6_pitch / 4}]

# M9 straps
# Six straps of alternating nets fill the space between two M7 bands, the outer ones 0.3 um from the
# band edges, so a memory under a band has a stack of each net within a few microns of its side.
set m9_width 1.6
set m9_margin 0.3
set m9_free [expr {$band_period - $band_width}]
set m9_step [expr {($m9_free - $m9_width - 2 * $m9_margin) / 5}]
for {set strap 0} {$strap < 6} {incr strap} {
  set x [expr {$band_start + $band_width + $m9_margin + $m9_width / 2 + $strap * $m9_step}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $band_period -nets [lindex {VDD VSS} [expr {$strap % 2}]] \
    -offset [expr {$x - $core_x}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.16

# SRAM macros
# Their M4 pins get M5 straps of their own at a quarter of the core pitch, joined to the core's M6.
# A sum memory draws about 11 mA over 28 um of height, too much for the core's M5 straps and their vias.
# The straps stay 0.12 um wide, since wider ones take a via whose M4 overhangs the pins, and the halo
# stays under the 1 um by which the rows are cut, so the core straps still reach the rails beside a macro.
define_pdn_grid -macro -cells {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} -name sram \
  -voltage_domains CORE -halo {0.8 0.8 0.8 0.8}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# tiles: M6 pins under the M9 straps, through stacked vias on M7 and M8
define_pdn_grid -macro -cells gemm_tile -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

pdngen
