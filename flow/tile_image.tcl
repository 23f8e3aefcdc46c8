source flow/common.tcl
read_lefs
read_def $::env(DEF)

# picture
# cells and pins are drawn without the supply rails and straps, which would cover them
set options {}
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/V4 Layers/V5} {
  lappend options -display_option [list $option false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
