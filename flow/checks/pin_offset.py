#!/usr/bin/env python3
import re
import sys

TILE = re.compile(r"u_tile_(\d+)_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef(path):
    pins = {}
    size = None
    pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and pin not in pins:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    if size is None or not pins:
        raise ValueError(f"{path} holds no macro size or pins")
    return size, pins


def edge(size, centre):
    width, height = size
    x, y = centre
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def read_def(path):
    units = 1000
    tiles = {}
    nets = {}
    section = None
    net = None
    routing = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == "gemm_tile":
                match = TILE.search(words[1])
                place = words.index("(")
                tiles[words[1]] = {
                    "index": (int(match.group(1)), int(match.group(2))),
                    "origin": (int(words[place + 1]), int(words[place + 2])),
                    "orient": words[place + 4],
                }
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    routing = False
                if words[0] == "+":
                    routing = True
                if not routing:
                    head = line.split("+")[0]
                    nets[net].extend(CONNECTION.findall(head))
    return units, tiles, nets


def place(tile, size, centre, units):
    width, height = (round(value * units) for value in size)
    x, y = (round(value * units) for value in centre)
    ox, oy = tile["origin"]
    orient = tile["orient"]
    if orient == "N":
        return ox + x, oy + y
    if orient == "FN":
        return ox + width - x, oy + y
    if orient == "S":
        return ox + width - x, oy + height - y
    if orient == "FS":
        return ox + x, oy + height - y
    raise ValueError(f"tile orientation {orient} is not handled")


def main():
    if len(sys.argv) != 3:
        print("pin_offset: FAIL, usage: pin_offset.py TILE.lef TOP.def")
        return 1
    try:
        size, pins = read_lef(sys.argv[1])
        units, tiles, nets = read_def(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"pin_offset: FAIL, cannot read the views: {error}")
        return 1
    if not tiles:
        print(f"pin_offset: FAIL, no gemm_tile instance in {sys.argv[2]}")
        return 1

    sides = {name: edge(size, shape[1:]) for name, shape in pins.items()}
    by_index = {tile["index"]: name for name, tile in tiles.items()}

    # pins that must meet a neighbour: east of every tile with one to the east, south likewise
    expected = {}
    for (row, column), name in by_index.items():
        for pin, side in sides.items():
            if side == "east" and (row, column + 1) in by_index:
                expected[(name, pin)] = (by_index[(row, column + 1)], "west")
            elif side == "south" and (row + 1, column) in by_index:
                expected[(name, pin)] = (by_index[(row + 1, column)], "north")

    checked = 0
    worst = 0
    faults = []
    seen = set()
    for net, connections in nets.items():
        ends = [(instance, pin) for instance, pin in connections if instance in tiles]
        for instance, pin in ends:
            if (instance, pin) not in expected:
                continue
            neighbour, side = expected[(instance, pin)]
            partners = [other for other in ends if other[0] == neighbour and sides.get(other[1]) == side]
            if len(partners) != 1:
                continue
            seen.add((instance, pin))
            partner = partners[0][1]
            layer, *centre = pins[pin]
            partner_layer, *partner_centre = pins[partner]
            x, y = place(tiles[instance], size, centre, units)
            px, py = place(tiles[neighbour], size, partner_centre, units)
            offset = abs(y - py) if side == "west" else abs(x - px)
            checked += 1
            worst = max(worst, offset)
            if offset or layer != partner_layer:
                faults.append(f"{instance}/{pin} {layer} to {neighbour}/{partner} {partner_layer}: "
                              f"offset {offset / units:.3f} um (net {net})")

    for instance, pin in sorted(set(expected) - seen):
        neighbour, side = expected[(instance, pin)]
        faults.append(f"{instance}/{pin} does not meet a {side} pin of {neighbour}")

    for fault in faults[:20]:
        print(f"  {fault}")
    verdict = "FAIL" if faults or checked == 0 else "PASS"
    print(f"pin_offset: {verdict} largest offset {worst / units:.3f} um over {checked} nets between "
          f"neighbouring tiles, {len(faults)} faults")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
