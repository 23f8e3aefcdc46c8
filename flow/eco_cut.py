#!/usr/bin/env python3
"""Cut the wire of a net whose loads moved to a new net, so that the upper metal of the old wire stays.

The wire is opened in the middle of its longest segment on the given layers, the part that reaches the
moved loads goes to the new net, and the router later joins the new gate to both parts.
"""
import argparse
import re
import sys

from eco_splice import net_entries

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_routing(text):
    """Elements of a net's routing: (layer, kind, data) with kind segment, via or patch."""
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", text, re.S)
    if not match:
        return None, text
    head = text[:match.start()].rstrip()
    elements = []
    for chunk in re.split(r"\s+NEW\s+", match.group(1).strip()):
        tokens = re.findall(r"\([^)]*\)|\S+", chunk)
        layer = tokens[0]
        points = []
        x = y = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                fields = token.strip("()").split()
                if len(fields) not in (2, 3):
                    raise ValueError(f"unread point {token} in {chunk}")
                x = x if fields[0] == "*" else int(fields[0])
                y = y if fields[1] == "*" else int(fields[1])
                points.append((x, y))
            elif token == "RECT":
                elements.append((layer, "patch", (points[-1], tokens[index + 1])))
                index += 1
            elif re.fullmatch(r"VIA\d\d\w*", token):
                elements.append((layer, "via", (points[-1], token)))
            else:
                raise ValueError(f"unread routing word {token} in {chunk}")
            index += 1
        for first, second in zip(points, points[1:]):
            elements.append((layer, "segment", (first, second)))
    return elements, head


def via_layers(layer, name):
    lower = int(name[3])
    upper = int(name[4])
    return {f"M{lower}", f"M{upper}"}


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def touches(a, b):
    layer_a, kind_a, data_a = a
    layer_b, kind_b, data_b = b
    layers_a = via_layers(layer_a, data_a[1]) if kind_a == "via" else {layer_a}
    layers_b = via_layers(layer_b, data_b[1]) if kind_b == "via" else {layer_b}
    if not layers_a & layers_b:
        return False
    if kind_a == "segment" and kind_b == "segment":
        (ax1, ay1), (ax2, ay2) = data_a
        (bx1, by1), (bx2, by2) = data_b
        return (max(min(ax1, ax2), min(bx1, bx2)) <= min(max(ax1, ax2), max(bx1, bx2))
                and max(min(ay1, ay2), min(by1, by2)) <= min(max(ay1, ay2), max(by1, by2)))
    if kind_a == "segment":
        return on_segment(data_b[0], data_a)
    if kind_b == "segment":
        return on_segment(data_a[0], data_b)
    return data_a[0] == data_b[0]


def component(elements, start):
    seen = {start}
    stack = [start]
    while stack:
        current = stack.pop()
        for index, element in enumerate(elements):
            if index not in seen and touches(elements[current], element):
                seen.add(index)
                stack.append(index)
    return seen


def format_routing(elements):
    chunks = []
    for layer, kind, data in elements:
        if kind == "segment":
            (x1, y1), (x2, y2) = data
            chunks.append(f"{layer} ( {x1} {y1} ) ( {'*' if x2 == x1 else x2} {'*' if y2 == y1 else y2} )")
        elif kind == "via":
            chunks.append(f"{layer} ( {data[0][0]} {data[0][1]} ) {data[1]}")
        else:
            chunks.append(f"{layer} ( {data[0][0]} {data[0][1]} ) RECT {data[1]}")
    return "\n      + ROUTED " + "\n      NEW ".join(chunks) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("cuts", help="lines of: old net, new net, x and y of a moved load's pin")
    parser.add_argument("def_out")
    parser.add_argument("--layers", default="M2,M3,M4")
    parser.add_argument("--gap", type=int, default=200, help="opening in database units")
    args = parser.parse_args()
    layers = args.layers.split(",")

    lines = open(args.def_in).read().split("\n")
    _, _, entries = net_entries(lines)
    replaced = {}
    for row in open(args.cuts):
        if not row.strip():
            continue
        old, new, load_x, load_y = row.split()
        load = (int(load_x), int(load_y))
        if old not in entries or new not in entries:
            sys.exit(f"cut: net {old if old not in entries else new} is not in {args.def_in}")
        first, last = entries[old]
        elements, head = parse_routing("\n".join(lines[first:last + 1]))
        if not elements:
            sys.exit(f"cut: net {old} has no wires")
        first_new, last_new = entries[new]
        new_text = "\n".join(lines[first_new:last_new + 1])
        if "ROUTED" in new_text:
            sys.exit(f"cut: net {new} has wires already")

        # the longest segment on the allowed layers, opened in its middle
        candidates = [index for index, (layer, kind, data) in enumerate(elements)
                      if kind == "segment" and layer in layers]
        if not candidates:
            sys.exit(f"cut: net {old} has no segment on {args.layers}")
        longest = max(candidates, key=lambda index: abs(elements[index][2][0][0] - elements[index][2][1][0])
                      + abs(elements[index][2][0][1] - elements[index][2][1][1]))
        layer, _, ((x1, y1), (x2, y2)) = elements[longest]
        length = abs(x2 - x1) + abs(y2 - y1)
        if length < 3 * args.gap:
            sys.exit(f"cut: the longest segment of {old} on {args.layers} is {length} units, too short to open")
        middle = ((x1 + x2) // 2, (y1 + y2) // 2)
        step = (args.gap // 2) if x1 != x2 else 0, (args.gap // 2) if y1 != y2 else 0
        sign_x = 1 if x2 >= x1 else -1
        sign_y = 1 if y2 >= y1 else -1
        before = (middle[0] - sign_x * step[0], middle[1] - sign_y * step[1])
        after = (middle[0] + sign_x * step[0], middle[1] + sign_y * step[1])
        elements[longest] = (layer, "segment", ((x1, y1), before))
        elements.append((layer, "segment", (after, (x2, y2))))

        # the part that reaches the moved load goes to the new net
        nearest = min(range(len(elements)), key=lambda index: min(
            abs(point[0] - load[0]) + abs(point[1] - load[1])
            for point in (elements[index][2] if elements[index][1] == "segment" else [elements[index][2][0]])))
        load_side = component(elements, nearest)
        driver_side = set(range(len(elements))) - load_side
        if not driver_side or component(elements, min(driver_side)) != driver_side:
            sys.exit(f"cut: opening {old} did not leave it in two parts")
        new_head = re.sub(r"\s*;\s*$", "", new_text)
        replaced[first] = (last, head + format_routing([elements[i] for i in sorted(driver_side)]))
        replaced[first_new] = (last_new, new_head + format_routing([elements[i] for i in sorted(load_side)]))
        print(f"cut: {old} opened on {layer} at ({middle[0]}, {middle[1]}), {len(driver_side)} shapes stay, "
              f"{len(load_side)} go to {new}")

    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, text = replaced[index]
            out.append(text)
            index = last + 1
        else:
            out.append(lines[index])
            index += 1
    open(args.def_out, "w").write("\n".join(out))


if __name__ == "__main__":
    main()
