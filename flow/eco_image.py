#!/usr/bin/env python3
"""Picture of the region that a metal-only change touched, with the changed shapes drawn over it."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay


def changed_region(before, after, box):
    """Shapes inside the box that differ between the two layouts, flattened, on every layer."""
    changed = db.Region()
    for layer in after.layer_indexes():
        info = after.get_info(layer)
        old = before.find_layer(info)
        new_shapes = db.Region(after.top_cell().begin_shapes_rec_touching(layer, box))
        old_shapes = db.Region(before.top_cell().begin_shapes_rec_touching(old, box)) if old is not None else db.Region()
        changed += (new_shapes ^ old_shapes) & db.Region(box)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("box", help="x1,y1,x2,y2 in um")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    view = lay.LayoutView()
    view.load_layout(args.after, True)
    view.load_layer_props(os.path.join(kit, "asap7.lyp"))
    layout = view.cellview(0).layout()
    before = db.Layout()
    before.read(args.before)
    box = db.DBox(*[float(value) for value in args.box.split(",")])
    box_dbu = box.to_itype(layout.dbu)

    # changed shapes on a layer of their own, drawn last in solid red
    changed = changed_region(before, layout, box_dbu)
    marker = layout.layer(1000, 0)
    layout.top_cell().shapes(marker).insert(changed)
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.name = "changed"
    properties.fill_color = 0xD00000
    properties.frame_color = 0xD00000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.image, args.width, height)
    print(f"eco_image: {changed.count()} changed shapes in {args.box} um, {args.image}")


if __name__ == "__main__":
    main()
