source flow/top_lef.tcl
read_def $::env(TOP_DEF)

# signal wiring over the cells, without the supply straps
save_image -resolution 0.45 -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
  $::env(IMAGE)
