source flow/common.tcl
read_db $::env(TOP_BUILD)/6_final.odb

# cells of all three flavours and the finished tile; the memories have an abstract only
set layouts [lmap flavour {R L SL} { string cat $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
lappend layouts $::env(TILE_GDS)
write_gds -tech $kit_dir/KLayout/asap7.lyt -cells $layouts -allow_empty {^fake} $::env(TOP_BUILD)/6_final.gds
