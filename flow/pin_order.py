#!/usr/bin/env python3
import re
import sys


def pins(lef):
    text = open(lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"pin_order: no SIZE in {lef}")
    width, height = float(size.group(1)), float(size.group(2))
    found = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not shape:
            sys.exit(f"pin_order: pin {name} has no shape in {lef}")
        layer = shape.group(1)
        x0, y0, x1, y1 = map(float, shape.group(2, 3, 4, 5))
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        side = min((("west", x0), ("east", width - x1), ("south", y0), ("north", height - y1)), key=lambda s: s[1])[0]
        found.append((side, name, layer, x, y))
    if not found:
        sys.exit(f"pin_order: no signal pin in {lef}")
    return found


def tracks(def_path):
    grids = {}
    with open(def_path) as file:
        for line in file:
            found = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
            if found:
                axis, start, count, step, layer = found.groups()
                grids.setdefault((layer, axis), (int(start), int(count), int(step)))
            elif line.startswith("COMPONENTS"):
                break
    units = 1000
    with open(def_path) as file:
        for line in file:
            found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
                break
    if not grids:
        sys.exit(f"pin_order: no TRACKS in {def_path}")
    return grids, units


# a pin on a west or east edge stands on a horizontal track (Y grid), one on a north or south edge on a
# vertical track (X grid)
def track_of(grids, units, side, layer, x, y):
    axis = "Y" if side in ("west", "east") else "X"
    if (layer, axis) not in grids:
        sys.exit(f"pin_order: no {axis} tracks on {layer}")
    start, count, step = grids[(layer, axis)]
    offset = round((y if axis == "Y" else x) * units) - start
    if offset % step or not 0 <= offset // step < count:
        sys.exit(f"pin_order: a pin on {layer} at ({x:.3f}, {y:.3f}) is off the {axis} tracks")
    return offset // step


def main():
    lef, def_path, out = sys.argv[1:4]
    rows = pins(lef)
    grids, units = tracks(def_path)
    # west and east edges from south to north, north and south edges from west to east
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda r: (order[r[0]], r[4] if r[0] in ("west", "east") else r[3]))
    with open(out, "w") as file:
        file.write(f"# pin order of {lef}, written by flow/pin_order.py; track counts from the first track of the layer in {def_path}\n")
        file.write("side,position,pin,layer,track,x_um,y_um\n")
        position = {}
        for side, name, layer, x, y in rows:
            position[side] = position.get(side, 0) + 1
            track = track_of(grids, units, side, layer, x, y)
            file.write(f"{side},{position[side]},{name},{layer},{track},{x:.3f},{y:.3f}\n")


if __name__ == "__main__":
    main()
