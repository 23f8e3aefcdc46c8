# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, M5 and M6 straps for the cells and SRAM pins, M8 and M9 from the supply pins.
# M9 pairs sit between the M7 bands, so the stacks from M6 to M9 never land in a band.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
set m9_width 1.6
set m9_free [expr {$band_period - $band_width}]
set m9_offset [expr {$band_start + $band_width + $m9_free / 4 - $m9_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_free / 2 - $m9_width}] \
  -pitch $band_period -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.16
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.16

# SRAM macros: M4 pins under the core's M5 straps
define_pdn_grid -macro -cells {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} -name sram \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# tiles: M6 pins under the M9 straps, through stacked vias on M7 and M8
define_pdn_grid -macro -cells gemm_tile -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch 0.16

pdngen
