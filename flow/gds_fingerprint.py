#!/usr/bin/env python3
"""Fingerprint of a GDS layout by cell and layer, without the dates and record order of the file.

Usage:
  gds_fingerprint.py write GDS OUT [--note TEXT]
  gds_fingerprint.py compare FINGERPRINT GDS [--subset]
  gds_fingerprint.py masks A B
  gds_fingerprint.py fault GDS OUT [--layer L/D | --placement] [--step UM]

compare exits 1 when the GDS differs from the fingerprint, masks exits 1 when a base layer changed,
and every command exits 2 when it cannot run.
"""
import argparse
import hashlib
import os
import re
import shlex
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EMPTY = hashlib.sha256(b"").hexdigest()
LAYER_LINE = re.compile(r"  (.*) \((\d+)/(\d+)\) (\d+) ([0-9a-f]{64})")
PLACEMENT_LINE = re.compile(r"  instances (\d+) ([0-9a-f]{64})")
ROUTING_MASK = re.compile(r"[MV][1-9]")


class Unusable(Exception):
    pass


def kit_layer_names():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    properties = os.path.join(kit, "asap7.lyp")
    technology = os.path.join(kit, "asap7.lyt")
    if not os.path.isfile(properties):
        raise Unusable(f"no layer properties at {properties}")
    names = {}

    # lyp entries read "19 / 0 M1 drawing"
    for entry in ElementTree.parse(properties).iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        label = re.fullmatch(r"\d+\s*/\s*\d+\s+(.*)", (entry.findtext("name") or "").strip())
        if source and label:
            name = re.sub(r"\s+drawing$", "", label.group(1).strip())
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # the stream map of the technology names the few layers that the properties lack
    if os.path.isfile(technology):
        for mapping in re.findall(r"layer_map\(([^)]*)\)", open(technology).read()):
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
                names.setdefault((int(layer), int(datatype)), name)
    return names


def layer_label(names, key):
    return f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"


def mask_name(names, layer):
    labels = [names[key] for key in sorted(names) if key[0] == layer]
    return labels[0].split()[0] if labels else f"layer{layer}"


def is_base(names, layer):
    return not ROUTING_MASK.fullmatch(mask_name(names, layer))


# M1 V1 M2 ... in the order of the stack, base layers first
def stack_order(names, layer):
    name = mask_name(names, layer)
    if ROUTING_MASK.fullmatch(name):
        return (1, 2 * int(name[1]) + (name[0] == "V"), layer)
    return (0, 0, layer)


def mask_list(names, layers):
    numbers = sorted({layer for layer, _ in layers}, key=lambda layer: stack_order(names, layer))
    return f"{len(numbers)}: {' '.join(mask_name(names, layer) for layer in numbers) or 'none'}"


# The hash covers each distinct shape once and the count covers every record. The top's stream holds
# every shape of a kit cell twice, since the tile's GDS brings its own copy of the same cells, and a
# duplicate changes no mask.
def digest(items):
    return hashlib.sha256("\n".join(sorted(set(items))).encode()).hexdigest()


def shape_text(shape):
    if shape.is_box():
        box = shape.box
        return f"b {box.left} {box.bottom} {box.right} {box.top}"
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return f"b {box.left} {box.bottom} {box.right} {box.top}"
        return f"p {polygon}"
    if shape.is_path():
        path = shape.path
        points = [(point.x, point.y) for point in path.each_point()]
        begin, end = path.bgn_ext, path.end_ext
        # a path drawn backwards is the same wire
        if points[::-1] < points:
            points, begin, end = points[::-1], end, begin
        trace = ";".join(f"{x},{y}" for x, y in points)
        return f"w {path.width} {begin} {end} {int(path.round)} {trace}"
    if shape.is_text():
        text = shape.text
        return f"t {text.x} {text.y} {text.string!r}"
    raise Unusable(f"shape of an unknown kind: {shape}")


def read_layout(path):
    if not os.path.isfile(path):
        raise Unusable(f"no such file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def placement_text(child, trans):
    return f"{child} {trans.angle:g} {int(trans.is_mirror())} {trans.mag:g} {trans.disp.x} {trans.disp.y}"


def fingerprint_layout(layout, keep_placements=False):
    layers = [(layout.get_info(index), index) for index in layout.layer_indexes()]
    layers = sorted(((info.layer, info.datatype), index) for info, index in layers)
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    if len(set(names.values())) != len(names):
        raise Unusable("two cells of the same name")
    cells = {}
    for cell in layout.each_cell():
        placements = []
        for instance in cell.each_inst():
            child = names[instance.cell_index]
            for trans in instance.cell_inst.each_cplx_trans():
                placements.append(placement_text(child, trans))
        count = len(placements)
        entry = {"instances": (count, digest(placements)), "layers": {}}
        if keep_placements:
            entry["placements"] = set(placements)
        for key, index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            texts = [shape_text(shape) for shape in shapes.each()]
            entry["layers"][key] = (len(texts), digest(texts))
        cells[cell.name] = entry
    tops = sorted(cell.name for cell in layout.top_cells())
    return {"dbu": f"{layout.dbu:g}", "tops": tops, "cells": cells}


def fingerprint_text(summary, names):
    lines = [f"dbu {summary['dbu']}"]
    lines += [f"top {name}" for name in summary["tops"]]
    for name in sorted(summary["cells"]):
        entry = summary["cells"][name]
        lines.append(f"cell {name}")
        lines.append("  instances {} {}".format(*entry["instances"]))
        for key in sorted(entry["layers"]):
            count, value = entry["layers"][key]
            lines.append(f"  {layer_label(names, key)} {count} {value}")
    return lines


def read_fingerprint(path):
    if not os.path.isfile(path):
        raise Unusable(f"no such file {path}")
    summary = {"dbu": None, "tops": [], "cells": {}}
    entry = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("#"):
            continue
        layer = LAYER_LINE.fullmatch(line)
        placement = PLACEMENT_LINE.fullmatch(line)
        if line.startswith("dbu ") and summary["dbu"] is None:
            summary["dbu"] = line.split()[1]
        elif line.startswith("top ") and not summary["cells"]:
            summary["tops"].append(line[4:])
        elif line.startswith("cell ") and line[5:] not in summary["cells"]:
            entry = {"instances": None, "layers": {}}
            summary["cells"][line[5:]] = entry
        elif placement and entry is not None and entry["instances"] is None:
            entry["instances"] = (int(placement.group(1)), placement.group(2))
        elif layer and entry is not None and entry["instances"] is not None:
            key = (int(layer.group(2)), int(layer.group(3)))
            if key in entry["layers"]:
                raise Unusable(f"{path}:{number}: layer {key[0]}/{key[1]} twice in one cell")
            entry["layers"][key] = (int(layer.group(4)), layer.group(5))
        else:
            raise Unusable(f"{path}:{number}: unparsed line: {line}")
    if summary["dbu"] is None or not summary["tops"] or not summary["cells"]:
        raise Unusable(f"{path}: no dbu, top or cell line")
    if any(entry["instances"] is None for entry in summary["cells"].values()):
        raise Unusable(f"{path}: a cell without its instances line")
    return summary


def is_gds(path):
    if not os.path.isfile(path):
        raise Unusable(f"no such file {path}")
    with open(path, "rb") as stream:
        return stream.read(4) == b"\x00\x06\x00\x02"


def load(path, keep_placements=False):
    if is_gds(path):
        return fingerprint_layout(read_layout(path), keep_placements)
    return read_fingerprint(path)


def differences(old, new, cells=None):
    """Lists of differing layers (cell, key, old, new), placements (cell, old, new) and one-sided cells."""
    layers, placements, only_old, only_new = [], [], [], []
    names = sorted(old["cells"]) if cells is None else sorted(cells)
    for name in names:
        if name not in new["cells"]:
            only_old.append(name)
            continue
        before, after = old["cells"][name], new["cells"][name]
        if before["instances"] != after["instances"]:
            placements.append((name, before["instances"], after["instances"]))
        for key in sorted(set(before["layers"]) | set(after["layers"])):
            was, now = before["layers"].get(key, (0, EMPTY)), after["layers"].get(key, (0, EMPTY))
            if was != now:
                layers.append((name, key, was, now))
    if cells is None:
        only_new = sorted(set(new["cells"]) - set(old["cells"]))
    return layers, placements, only_old, only_new


def short(pair):
    return f"{pair[0]} {pair[1][:12]}"


def write(arguments, names):
    started = time.time()
    layout = read_layout(arguments.gds)
    read = time.time() - started
    lines = fingerprint_text(fingerprint_layout(layout), names)
    script = os.path.relpath(sys.argv[0])
    header = [f"# generated file, written by {shlex.join([script, 'write', arguments.gds, arguments.out])}"]
    header += [f"# {line}".rstrip() for line in (arguments.note or "").splitlines()]
    folder = os.path.dirname(arguments.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(header + lines) + "\n")
    cells = sum(line.startswith("cell ") for line in lines)
    print(f"gds_fingerprint: {arguments.gds}, {os.path.getsize(arguments.gds)} bytes, {cells} cells, "
          f"read in {read:.1f} s, fingerprint in {time.time() - started - read:.1f} s, "
          f"{arguments.out} {os.path.getsize(arguments.out)} bytes")
    return 0


def compare(arguments, names):
    reference = read_fingerprint(arguments.fingerprint)
    started = time.time()
    current = fingerprint_layout(read_layout(arguments.gds))
    layers, placements, only_old, only_new = differences(reference, current,
                                                         reference["cells"] if arguments.subset else None)
    failed = bool(layers or placements or only_old or only_new)
    if reference["dbu"] != current["dbu"]:
        print(f"gds_fingerprint: dbu {reference['dbu']}, now {current['dbu']}")
        failed = True
    if not arguments.subset and reference["tops"] != current["tops"]:
        print(f"gds_fingerprint: top cells {' '.join(reference['tops'])}, now {' '.join(current['tops'])}")
        failed = True
    for name, key, was, now in layers:
        print(f"gds_fingerprint: cell {name}, {layer_label(names, key)}: {short(was)}, now {short(now)}")
    for name, was, now in placements:
        print(f"gds_fingerprint: cell {name}, instances: {short(was)}, now {short(now)}")
    for name in only_old:
        print(f"gds_fingerprint: cell {name} only in the fingerprint")
    for name in only_new:
        print(f"gds_fingerprint: cell {name} only in the GDS")
    seconds = time.time() - started
    cells = len(reference["cells"])
    shape_lines = sum(len(entry["layers"]) for entry in reference["cells"].values())
    if failed:
        touched = len({name for name, *_ in layers} | {name for name, *_ in placements})
        print(f"gds_fingerprint: FAIL, {arguments.gds} differs from {arguments.fingerprint} in {touched} cells "
              f"(layers {len(layers)}, placements {len(placements)}), cells only in the fingerprint "
              f"{len(only_old)}, only in the GDS {len(only_new)} ({seconds:.1f} s)")
        return 1
    scope = "the fingerprint's cells of " if arguments.subset else ""
    print(f"gds_fingerprint: PASS, {scope}{arguments.gds} matches {arguments.fingerprint}: {cells} cells, "
          f"{shape_lines} layers by cell ({seconds:.1f} s)")
    return 0


def held_layers(summary, name, memo):
    """Layers that a cell and everything placed below it hold."""
    if name not in memo:
        entry = summary["cells"][name]
        layers = set(entry["layers"])
        for child in {placement.split(" ", 1)[0] for placement in entry["placements"]}:
            layers |= held_layers(summary, child, memo)
        memo[name] = layers
    return memo[name]


def placement_changes(old, new, name):
    """Placements of one cell that differ, as {child: (removed, added)}."""
    before, after = old["cells"][name].get("placements"), new["cells"][name].get("placements")
    if before is None or after is None:
        raise Unusable(f"placements of cell {name} differ, and a fingerprint cannot say which: give two GDS files")
    changes = {}
    for side, placements in enumerate((before - after, after - before)):
        for placement in placements:
            child = placement.split(" ", 1)[0]
            changes.setdefault(child, [0, 0])[side] += 1
    return changes


def masks(arguments, names):
    old, new = load(arguments.first, True), load(arguments.second, True)
    layers, placements, only_old, only_new = differences(old, new)
    drawn = {key for _, key, was, now in layers if was[1] != now[1]}

    # a cell on one side only brings every layer it draws on
    for name, side in [(name, old) for name in only_old] + [(name, new) for name in only_new]:
        drawn |= set(side["cells"][name]["layers"])

    for name, key, was, now in layers:
        kind = "" if was[1] != now[1] else " (duplicates only)"
        print(f"masks: cell {name}, {layer_label(names, key)}: {short(was)}, now {short(now)}{kind}")
    for name in only_old:
        print(f"masks: cell {name} only in {arguments.first}")
    for name in only_new:
        print(f"masks: cell {name} only in {arguments.second}")

    # each added or removed placement changes every mask that the placed cell holds
    placed, base_cells = set(), []
    memo_old, memo_new = {}, {}
    for name, was, now in placements:
        if was[1] == now[1]:
            print(f"masks: cell {name}, placements: {was[0]}, now {now[0]} (duplicates only)")
            continue
        for child, (removed, added) in sorted(placement_changes(old, new, name).items()):
            held = set()
            if removed:
                held |= held_layers(old, child, memo_old)
            if added:
                held |= held_layers(new, child, memo_new)
            placed |= held
            if any(is_base(names, layer) for layer, _ in held):
                base_cells.append(f"{child} in {name}")
            print(f"masks: cell {name}, placements of {child}: {removed} removed, {added} added, "
                  f"masks {mask_list(names, held)}")

    changed = drawn | placed
    base = {key for key in changed if is_base(names, key[0])}
    print(f"masks: shapes changed on masks {mask_list(names, drawn)}")
    print(f"masks: placements changed masks {mask_list(names, placed)}")
    print(f"masks changed {mask_list(names, changed)}")
    if not base:
        print("base layers: unchanged")
        return 0
    cause = f", placements of {', '.join(base_cells)}" if base_cells else ""
    print(f"base layers: CHANGED {mask_list(names, base)}{cause}")
    return 1


def move_placement(layout, step, out, names):
    top = layout.top_cell()
    held = {}
    for cell in layout.each_cell():
        indexes = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        held[cell.cell_index()] = {layout.get_info(index).layer for index in indexes}

    # the lowest single placement of a leaf cell that holds a base layer, such as a kit cell
    candidates = [instance for instance in top.each_inst()
                  if not instance.is_regular_array() and layout.cell(instance.cell_index).child_cells() == 0
                  and any(is_base(names, layer) for layer in held[instance.cell_index])]
    if not candidates:
        raise Unusable(f"cell {top.name} places no kit cell")
    instance = min(candidates, key=lambda item: (item.bbox().bottom, item.bbox().left))
    child = layout.cell(instance.cell_index).name
    before = instance.bbox().to_dtype(layout.dbu)
    instance.transform(db.Trans(db.Vector(step, 0)))
    layout.write(out)
    print(f"gds_fingerprint: moved the placement of {child} at {before} um in cell {top.name} by "
          f"{step * layout.dbu:g} um in x, written to {out}")
    print(f"cell {top.name}, placements of {child}")
    return 0


def fault(arguments, names):
    layout = read_layout(arguments.gds)
    step = round(arguments.step / layout.dbu)
    if arguments.placement:
        return move_placement(layout, step, arguments.out, names)
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    if index is None or top.shapes(index).is_empty():
        raise Unusable(f"cell {top.name} has no shape on {arguments.layer}")
    boxes = [shape for shape in top.shapes(index).each(db.Shapes.SBoxes)]
    if not boxes:
        raise Unusable(f"cell {top.name} has no box on {arguments.layer}")
    shape = min(boxes, key=lambda item: (item.box.bottom, item.box.left, item.box.top, item.box.right))
    before = shape.box
    shape.box = before.moved(step, 0)
    layout.write(arguments.out)
    print(f"gds_fingerprint: moved the box {before.to_dtype(layout.dbu)} um of cell {top.name} on "
          f"{layer_label(names, (layer, datatype))} by {step * layout.dbu:g} um in x, written to {arguments.out}")
    print(f"cell {top.name}, {layer_label(names, (layer, datatype))}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="gds_fingerprint.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("gds")
    command.add_argument("out")
    command.add_argument("--note")
    command = commands.add_parser("compare")
    command.add_argument("fingerprint")
    command.add_argument("gds")
    command.add_argument("--subset", action="store_true", help="compare only the cells of the fingerprint")
    command = commands.add_parser("masks")
    command.add_argument("first")
    command.add_argument("second")
    command = commands.add_parser("fault")
    command.add_argument("gds")
    command.add_argument("out")
    target = command.add_mutually_exclusive_group()
    target.add_argument("--layer", default="20/0")
    target.add_argument("--placement", action="store_true", help="move a kit cell's placement in the top cell")
    command.add_argument("--step", type=float, default=0.001)
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        return 2 if stop.code else 0
    actions = {"write": write, "compare": compare, "masks": masks, "fault": fault}
    try:
        return actions[arguments.command](arguments, kit_layer_names())
    except Unusable as error:
        print(f"gds_fingerprint: ERROR, {error}")
        return 2
    except Exception as error:
        print(f"gds_fingerprint: ERROR, {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
