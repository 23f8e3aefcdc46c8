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


def main():
    lef, out = sys.argv[1:3]
    rows = pins(lef)
    # west and east edges from south to north, north and south edges from west to east
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda r: (order[r[0]], r[4] if r[0] in ("west", "east") else r[3]))
    with open(out, "w") as file:
        file.write(f"# pin order of {lef}, written by flow/pin_order.py\n")
        file.write("side,position,pin,layer,x_um,y_um\n")
        position = {}
        for side, name, layer, x, y in rows:
            position[side] = position.get(side, 0) + 1
            file.write(f"{side},{position[side]},{name},{layer},{x:.3f},{y:.3f}\n")


if __name__ == "__main__":
    main()
