#!/usr/bin/env python3
"""DRC windows of the top that hold changed wiring, and the windows that sign-off DRC draws judged.

Usage:
  eco_windows.py changed OLD.gds NEW.gds DEF [--cell NAME] [--out FILE]
  eco_windows.py judged DRC_FOLDER DEF
  eco_windows.py cover CHANGED DRC_FOLDER... --def DEF

cover exits 1 while a changed window is judged by no draw, and every command exits 2 when it cannot run.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db
import numpy

from gds_fingerprint import Unusable, placement_text, read_layout, shape_text

WINDOW_UM = 10.0
HALO_UM = 1.0
SHARE = 0.99
DIE_LAYER = 235
WINDOW_FILE = re.compile(r"window(\d+)\.gds")
WINDOW_NOTE = re.compile(r"(\d+) of the die's (\d+) windows")
HEADER = "column\trow\tleft_um\tbottom_um\tright_um\ttop_um\tshapes\tplacements"


class Grid:
    """The die cut into equal windows of at most 10 um, counted from the lower left corner."""

    def __init__(self, def_path):
        if not os.path.isfile(def_path):
            raise Unusable(f"no such file {def_path}")
        units = die = None
        with open(def_path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                    break
        if units is None or die is None or len(die) != 4:
            raise Unusable(f"{def_path}: no UNITS or rectangular DIEAREA before the components")
        self.left, self.bottom = die[0] / units, die[1] / units
        self.width, self.height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        self.columns = math.ceil(round(self.width / WINDOW_UM, 6))
        self.rows = math.ceil(round(self.height / WINDOW_UM, 6))
        self.step_x, self.step_y = self.width / self.columns, self.height / self.rows

    def box(self, column, row):
        return (self.left + column * self.step_x, self.bottom + row * self.step_y,
                self.left + (column + 1) * self.step_x, self.bottom + (row + 1) * self.step_y)

    def span(self, low, high, start, step, count):
        first = max(0, math.floor((low - start) / step))
        last = min(count - 1, math.floor((high - start) / step))
        return range(first, last + 1)

    def windows_over(self, box):
        left, bottom, right, top = box
        for column in self.span(left, right, self.left, self.step_x, self.columns):
            for row in self.span(bottom, top, self.bottom, self.step_y, self.rows):
                yield column, row


def box_text(box):
    return " ".join(f"{value:.3f}" for value in box)


# changed wiring

def shapes_by_text(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape_text(shape))] = shape
    return shapes


def placements_by_text(layout, cell):
    placements = {}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        for trans in instance.cell_inst.each_cplx_trans():
            placements[placement_text(child.name, trans)] = child.bbox().transformed(trans)
    return placements


def touched(grid, region, dbu):
    """Windows whose inside a region overlaps; a shape that only abuts a window edge stays out of it."""
    bounds = region.bbox().to_dtype(dbu)
    for column, row in grid.windows_over((bounds.left, bounds.bottom, bounds.right, bounds.top)):
        window = db.DBox(*grid.box(column, row)).to_itype(dbu)
        if not (region & db.Region(window)).is_empty():
            yield column, row


def shape_region(shape):
    if shape.is_text():
        point = shape.text.position()
        return db.Region(db.Box(point, point).enlarged(1, 1))
    return db.Region(shape.polygon)


def changed(arguments):
    grid = Grid(arguments.def_path)
    sides = []
    for path in (arguments.old, arguments.new):
        layout = read_layout(path)
        cell = layout.cell(arguments.cell)
        if cell is None:
            raise Unusable(f"{path} has no cell {arguments.cell}")
        sides.append((layout, shapes_by_text(layout, cell), placements_by_text(layout, cell)))
    (old, old_shapes, old_placements), (new, new_shapes, new_placements) = sides
    if old.dbu != new.dbu:
        raise Unusable(f"database units differ: {old.dbu:g} and {new.dbu:g}")

    windows = {}
    for mine, theirs in ((old_shapes, new_shapes), (new_shapes, old_shapes)):
        for key in mine.keys() - theirs.keys():
            for window in touched(grid, shape_region(mine[key]), new.dbu):
                windows.setdefault(window, [0, 0])[0] += 1
    for mine, theirs in ((old_placements, new_placements), (new_placements, old_placements)):
        for key in mine.keys() - theirs.keys():
            for window in touched(grid, db.Region(mine[key]), new.dbu):
                windows.setdefault(window, [0, 0])[1] += 1

    shapes = len(old_shapes.keys() ^ new_shapes.keys())
    placements = len(old_placements.keys() ^ new_placements.keys())
    lines = [HEADER]
    for (column, row), (shape_count, placement_count) in sorted(windows.items()):
        lines.append(f"{column}\t{row}\t" + "\t".join(f"{value:.3f}" for value in grid.box(column, row))
                     + f"\t{shape_count}\t{placement_count}")
        print(f"eco_windows: window {column},{row} ({box_text(grid.box(column, row))} um): "
              f"{shape_count} shapes, {placement_count} placements")
    print(f"eco_windows: {shapes} shapes and {placements} placements of cell {arguments.cell} differ, in "
          f"{len(windows)} of the {grid.columns * grid.rows} windows ({grid.columns} x {grid.rows} of "
          f"{grid.step_x:.3f} x {grid.step_y:.3f} um)")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0


# judged windows

def window_profile(path, grid):
    """Share of a window file's shapes within 1 um of each window, and the box that the file reaches."""
    layout = read_layout(path)
    edges = []
    for cell in layout.top_cells():
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == DIE_LAYER:
                continue
            shapes = db.RecursiveShapeIterator(layout, cell, index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                edges.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
    if not edges:
        raise Unusable(f"{path} holds no shape")
    left, bottom, right, top = (column * layout.dbu for column in numpy.array(edges, dtype=float).T)

    # a shape is near a window when its box overlaps the window grown by the halo
    first_column = numpy.clip(numpy.floor((left - grid.left - HALO_UM) / grid.step_x), 0, grid.columns - 1)
    last_column = numpy.clip(numpy.ceil((right - grid.left + HALO_UM) / grid.step_x) - 1, 0, grid.columns - 1)
    first_row = numpy.clip(numpy.floor((bottom - grid.bottom - HALO_UM) / grid.step_y), 0, grid.rows - 1)
    last_row = numpy.clip(numpy.ceil((top - grid.bottom + HALO_UM) / grid.step_y) - 1, 0, grid.rows - 1)
    steps = numpy.zeros((grid.columns + 1, grid.rows + 1))
    for columns, rows, sign in ((first_column, first_row, 1), (last_column + 1, first_row, -1),
                                (first_column, last_row + 1, -1), (last_column + 1, last_row + 1, 1)):
        numpy.add.at(steps, (columns.astype(int), rows.astype(int)), sign)
    shares = steps.cumsum(axis=0).cumsum(axis=1)[:-1, :-1] / len(edges)
    bounds = (right.min(), top.min(), left.max(), bottom.max())
    return shares, bounds


def halo_needed(grid, column, row, bounds):
    left, bottom, right, top = grid.box(column, row)
    reach_left, reach_bottom, reach_right, reach_top = bounds
    return max(0.0, left - reach_left, bottom - reach_bottom, reach_right - right, reach_top - top)


def judged_windows(folder, grid):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise Unusable(f"{folder}: no report.json, so the run did not finish")
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(WINDOW_FILE.search(path).group(1)))
    if not files:
        raise Unusable(f"{folder}: no window files in drc/")
    stated = None
    for match in WINDOW_NOTE.finditer(open(report).read()):
        stated = (int(match.group(1)), int(match.group(2)))
    if stated is None:
        raise Unusable(f"{report}: no note of the windows the deck ran on")
    if stated != (len(files), grid.columns * grid.rows):
        raise Unusable(f"{report} states {stated[0]} of {stated[1]} windows, the folder holds {len(files)} "
                       f"window files on a grid of {grid.columns * grid.rows}")

    # Each file is placed on the one window that 99% of its shapes lie within 1 um of. Some files
    # also hold a few cells from several um farther away, and the halo reports how far.
    windows = {}
    for path in files:
        shares, bounds = window_profile(path, grid)
        ranked = sorted(((share, column, row) for (column, row), share in numpy.ndenumerate(shares)),
                        reverse=True)
        (share, column, row), (other, other_column, other_row) = ranked[0], ranked[1]
        if share < SHARE or other >= SHARE:
            raise Unusable(f"{path}: windows {column},{row} and {other_column},{other_row} have "
                           f"{100 * share:.1f}% and {100 * other:.1f}% of its shapes within {HALO_UM:g} um, "
                           f"so the file places no window")
        if (column, row) in windows:
            raise Unusable(f"{path} and {windows[column, row]['file']} both lie on window {column},{row}")
        windows[column, row] = {"file": os.path.basename(path), "share": share, "next": other,
                                "halo": halo_needed(grid, column, row, bounds)}
    return windows


def judged(arguments):
    grid = Grid(arguments.def_path)
    windows = judged_windows(arguments.folder, grid)
    for (column, row), found in sorted(windows.items()):
        print(f"eco_windows: window {column},{row} ({box_text(grid.box(column, row))} um): {found['file']}, "
              f"{100 * found['share']:.2f}% of its shapes within {HALO_UM:g} um, next window "
              f"{100 * found['next']:.2f}%, halo {found['halo']:.3f} um")
    shares = [found["share"] for found in windows.values()]
    others = [found["next"] for found in windows.values()]
    halos = sorted(found["halo"] for found in windows.values())
    print(f"eco_windows: {arguments.folder} judged {len(windows)} of {grid.columns * grid.rows} windows; "
          f"each file has {100 * min(shares):.2f}% to {100 * max(shares):.2f}% of its shapes within "
          f"{HALO_UM:g} um of its own window and at most {100 * max(others):.2f}% near any other; "
          f"halo {halos[0]:.3f} to {halos[-1]:.3f} um, median {halos[len(halos) // 2]:.3f} um")
    return 0


def read_changed(path):
    if not os.path.isfile(path):
        raise Unusable(f"no such file {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0] != HEADER:
        raise Unusable(f"{path}: not a list of changed windows")
    windows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8 or not all(re.fullmatch(r"-?[\d.]+", field) for field in fields):
            raise Unusable(f"{path}:{number}: unparsed line: {line}")
        windows.append((int(fields[0]), int(fields[1]), tuple(float(value) for value in fields[2:6])))
    return windows


def cover(arguments):
    changed_windows = read_changed(arguments.changed)
    grid = Grid(arguments.def_path)
    draws = []
    for folder in arguments.folders:
        windows = judged_windows(folder, grid)
        draws.append((folder.rstrip("/"), windows))
    unjudged = 0
    for column, row, box in changed_windows:
        if box != tuple(round(value, 3) for value in grid.box(column, row)):
            raise Unusable(f"{arguments.changed}: window {column},{row} is not on the grid of "
                           f"{arguments.def_path}")
        names = [os.path.basename(folder) for folder, windows in draws if (column, row) in windows]
        unjudged += not names
        print(f"eco_windows: window {column},{row} ({box_text(box)} um): {' '.join(names) or 'not judged'}")
    if unjudged:
        print(f"eco_windows: FAIL, {unjudged} of {len(changed_windows)} windows with changed wiring judged by "
              f"none of {len(draws)} draws")
        return 1
    print(f"eco_windows: PASS, all {len(changed_windows)} windows with changed wiring judged by "
          f"{len(draws)} draws")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="eco_windows.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("changed")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("def_path", metavar="def")
    command.add_argument("--cell", default="gemm")
    command.add_argument("--out")
    command = commands.add_parser("judged")
    command.add_argument("folder")
    command.add_argument("def_path", metavar="def")
    command = commands.add_parser("cover")
    command.add_argument("changed")
    command.add_argument("folders", nargs="+")
    command.add_argument("--def", dest="def_path", required=True)
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        return 2 if stop.code else 0
    actions = {"changed": changed, "judged": judged, "cover": cover}
    try:
        return actions[arguments.command](arguments)
    except Unusable as error:
        print(f"eco_windows: ERROR, {error}")
        return 2
    except Exception as error:
        print(f"eco_windows: ERROR, {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
