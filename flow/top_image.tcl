source flow/top_lef.tcl
read_def $::env(TOP_BUILD)/3_place.def

# cells, macros and pins, without the grid and the rails
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
  -display_option [list "Misc/Detailed view" true]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "doc/images/gemm_placed.png"}]
save_image -resolution 0.45 {*}$hidden $image
