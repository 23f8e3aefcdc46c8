#!/usr/bin/env python3
"""Windows of the top that several sign-off DRC draws judged, alone and together.

Usage: drc_draws.py DEF DRC_FOLDER... [--out FILE]

Each folder is a finished sign-off run with its drc/ window files. Exits 2 when a folder cannot be read.
"""
import argparse
import json
import os
import sys

from eco_windows import Grid, Unusable, box_text, judged_windows


def drc_result(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report.get("checks", {}).get("drc")
    if not check or "status" not in check:
        raise Unusable(f"{folder}/report.json holds no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        raise Unusable(f"{folder}/report.json: the drc check gives no violation or stock marker count")
    failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    return (check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"],
            failed, check.get("seconds"))


def main():
    parser = argparse.ArgumentParser(prog="drc_draws.py")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--out")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        return 2 if stop.code else 0

    try:
        grid = Grid(arguments.def_path)
        total = grid.columns * grid.rows
        reached = {}
        for folder in arguments.folders:
            name = os.path.basename(folder.rstrip("/"))
            windows = judged_windows(folder, grid)
            status, violations, stock, failed, seconds = drc_result(folder)
            print(f"drc_draws: {name} {status.upper()}, {violations} violations, {stock} stock markers, "
                  f"{len(windows)} of {total} windows, {seconds:.0f} s"
                  + (f", items failed: {' '.join(failed)}" if failed else ""))
            for window in windows:
                reached.setdefault(window, []).append(name)
    except Unusable as error:
        print(f"drc_draws: ERROR, {error}")
        return 2

    # windows by row from the top of the die
    for row in reversed(range(grid.rows)):
        columns = [str(column) for column in range(grid.columns) if (column, row) in reached]
        print(f"drc_draws: row {row:2d}, {len(columns):2d} windows: {' '.join(columns)}")
    once = sum(len(names) == 1 for names in reached.values())
    print(f"drc_draws: {len(arguments.folders)} draws reached {len(reached)} of {total} windows "
          f"({once} by one draw only), {total - len(reached)} by none")

    if arguments.out:
        with open(arguments.out, "w") as stream:
            for column in range(grid.columns):
                for row in range(grid.rows):
                    names = reached.get((column, row), [])
                    stream.write(f"{column}\t{row}\t{box_text(grid.box(column, row))}\t{' '.join(names) or '-'}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
