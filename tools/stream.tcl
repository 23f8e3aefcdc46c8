source flow/common.tcl
read_db $::env(DATABASE)

# cell layouts of both flavours, streamed with the kit's layer map
set cell_layouts [lmap flavour $flavours { string cat $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
write_gds -tech $kit_dir/KLayout/asap7.lyt -cells $cell_layouts $::env(GDS)
