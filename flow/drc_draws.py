#!/usr/bin/env python3
"""Windows of a level that sign-off DRC draws judged, alone and together.

Usage:
  drc_draws.py place DRC_FOLDER DEF --out LIST
  drc_draws.py count DEF LIST...

Both exit 2 when a run, a window file or a list cannot be read.
"""
import argparse
import glob
import json
import os
import sys

import numpy

from eco_windows import HALO_UM, WINDOW_FILE, WINDOW_NOTE, Grid, Unusable, halo_needed, window_profile

# A window file also holds whole cells from beyond its window, and in a sparse window one such cell can
# be more than 1% of its shapes, so a file is placed on a window that holds 95% of them within the halo.
SHARE = 0.95
LIST_HEADER = "file\tcolumn\trow\tshare\tnext\thalo_um"


def drc_result(report_path):
    check = json.load(open(report_path)).get("checks", {}).get("drc")
    if not check or "status" not in check:
        raise Unusable(f"{report_path} holds no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        raise Unusable(f"{report_path}: the drc check gives no violation or stock marker count")
    failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], failed


def place(arguments):
    grid = Grid(arguments.def_path)
    report = os.path.join(arguments.folder, "report.json")
    if not os.path.isfile(report):
        raise Unusable(f"{arguments.folder}: no report.json, so the run did not finish")
    status, violations, stock, failed = drc_result(report)
    files = sorted(glob.glob(os.path.join(arguments.folder, "drc", "window*.gds")),
                   key=lambda path: int(WINDOW_FILE.search(path).group(1)))
    stated = [(int(match.group(1)), int(match.group(2))) for match in WINDOW_NOTE.finditer(open(report).read())]
    if not stated:
        raise Unusable(f"{report}: no note of the windows the deck ran on")
    if stated[-1] != (len(files), grid.columns * grid.rows):
        raise Unusable(f"{report} states {stated[-1][0]} of {stated[-1][1]} windows, the folder holds "
                       f"{len(files)} window files on a grid of {grid.columns * grid.rows}")

    rows = []
    placed = {}
    for path in files:
        shares, bounds = window_profile(path, grid)
        ranked = sorted(((share, column, row) for (column, row), share in numpy.ndenumerate(shares)),
                        reverse=True)
        (share, column, row), (other, other_column, other_row) = ranked[0], ranked[1]
        name = os.path.basename(path)
        if share < SHARE or other >= SHARE:
            raise Unusable(f"{path}: windows {column},{row} and {other_column},{other_row} have "
                           f"{100 * share:.2f}% and {100 * other:.2f}% of its shapes within {HALO_UM:g} um, "
                           f"so the file places no window")
        if (column, row) in placed:
            raise Unusable(f"{path} and {placed[column, row]} both lie on window {column},{row}")
        placed[column, row] = name
        halo = halo_needed(grid, column, row, bounds)
        rows.append(f"{name}\t{column}\t{row}\t{share:.4f}\t{other:.4f}\t{halo:.3f}")
        if share < 0.99:
            print(f"drc_draws: {name} placed on window {column},{row} with {100 * share:.2f}% of its shapes "
                  f"within {HALO_UM:g} um, next window {100 * other:.2f}%, farthest shape {halo:.3f} um out")

    with open(arguments.out, "w") as stream:
        stream.write(f"# {os.path.abspath(arguments.folder)}: {status}, {violations} violations, "
                     f"{stock} stock markers, items failed: {' '.join(failed) or 'none'}\n")
        stream.write(LIST_HEADER + "\n" + "\n".join(rows) + "\n")
    print(f"drc_draws: {arguments.folder} {status.upper()}, {violations} violations, {stock} stock markers, "
          f"{len(placed)} of {grid.columns * grid.rows} windows placed, written to {arguments.out}")
    return 0


def read_list(path, grid):
    if not os.path.isfile(path):
        raise Unusable(f"no such file {path}")
    lines = open(path).read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# ") or lines[1] != LIST_HEADER:
        raise Unusable(f"{path}: not a list of placed windows")
    windows = set()
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[1].isdigit() or not fields[2].isdigit():
            raise Unusable(f"{path}:{number}: unparsed line: {line}")
        window = (int(fields[1]), int(fields[2]))
        if window[0] >= grid.columns or window[1] >= grid.rows or window in windows:
            raise Unusable(f"{path}:{number}: window {window[0]},{window[1]} is off the grid or listed twice")
        windows.add(window)
    return lines[0][2:], windows


def count(arguments):
    grid = Grid(arguments.def_path)
    total = grid.columns * grid.rows
    reached = {}
    for path in arguments.lists:
        name = os.path.splitext(os.path.basename(path))[0]
        result, windows = read_list(path, grid)
        print(f"drc_draws: {name}, {len(windows)} of {total} windows; {result}")
        for window in windows:
            reached.setdefault(window, []).append(name)

    # windows by row from the top of the die
    for row in reversed(range(grid.rows)):
        columns = [str(column) for column in range(grid.columns) if (column, row) in reached]
        print(f"drc_draws: row {row:2d}, {len(columns):2d} windows: {' '.join(columns)}")
    counts = [len(names) for names in reached.values()]
    print(f"drc_draws: {len(arguments.lists)} draws reached {len(reached)} of {total} windows, "
          f"{counts.count(1)} by one draw and {len(reached) - counts.count(1)} by more; "
          f"{total - len(reached)} reached by none")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="drc_draws.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("place")
    command.add_argument("folder")
    command.add_argument("def_path", metavar="def")
    command.add_argument("--out", required=True)
    command = commands.add_parser("count")
    command.add_argument("def_path", metavar="def")
    command.add_argument("lists", nargs="+")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        return 2 if stop.code else 0
    try:
        return {"place": place, "count": count}[arguments.command](arguments)
    except Unusable as error:
        print(f"drc_draws: ERROR, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
