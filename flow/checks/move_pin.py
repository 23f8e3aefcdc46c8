#!/usr/bin/env python3
import re
import sys
from decimal import Decimal

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$", re.S)


def routing_layer(technology, name):
    pitch = direction = None
    inside = False
    with open(technology) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if words[:2] == ["LAYER", name]:
                inside = True
            elif inside and words[:2] == ["END", name]:
                break
            elif inside and words[:1] == ["PITCH"]:
                pitch = Decimal(words[1])
            elif inside and words[:1] == ["DIRECTION"]:
                direction = words[1]
    if pitch is None or direction not in ("HORIZONTAL", "VERTICAL"):
        sys.exit(f"move_pin: no pitch or direction of {name} in {technology}")
    return pitch, direction


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: move_pin.py TOP.lef TECHNOLOGY.lef PIN OUT.lef")
    source, technology, pin, out = sys.argv[1:]
    lines = open(source).readlines()

    # the pin's block and its single routing layer
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", pin]), None)
    end = next((index for index, line in enumerate(lines) if line.split() == ["END", pin]), None)
    if start is None or end is None:
        sys.exit(f"move_pin: no pin {pin} in {source}")
    layers = {line.split()[1] for line in lines[start:end] if line.split()[:1] == ["LAYER"]}
    if len(layers) != 1:
        sys.exit(f"move_pin: pin {pin} lies on {len(layers)} layers, one expected")
    layer = layers.pop()
    pitch, direction = routing_layer(technology, layer)

    # one track across the layer's direction: north on a horizontal layer, east on a vertical one
    axis = 1 if direction == "HORIZONTAL" else 0
    moved = 0
    for index in range(start, end):
        found = RECT.match(lines[index])
        if not found:
            continue
        values = [Decimal(value) for value in found.group(2, 3, 4, 5)]
        values[axis] += pitch
        values[axis + 2] += pitch
        lines[index] = found.group(1) + " ".join(f"{value:f}" for value in values) + found.group(6)
        moved += 1
    if not moved:
        sys.exit(f"move_pin: pin {pin} has no RECT")

    with open(out, "w") as lef:
        lef.writelines(lines)
    print(f"move_pin: {pin} moved {pitch} um {'north' if axis else 'east'} on {layer} ({moved} rectangle{'s' if moved > 1 else ''}) in {out}")


if __name__ == "__main__":
    main()
