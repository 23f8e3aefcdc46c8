#!/usr/bin/env python3
"""The kit's DRC deck on the same clip of two layouts; markers that only the second has fail.

Stands in for sign-off's DRC on windows of a metal-only change that no sign-off draw reached. The clip
cuts wires at its edge, and markers on that edge are left out, since they come from the cut.
"""
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

EDGE_UM = 0.3


def clip(source, box, target, plant=False):
    layout = db.Layout()
    layout.read(source)
    index = layout.clip(layout.top_cell().cell_index(), box)
    cell = layout.cell(index)
    cell.flatten(True)
    if plant:
        # a 10 nm M2 sliver in the middle of the clip, which breaks the width rule
        layer = layout.layer(20, 0)
        centre = box.center()
        cell.shapes(layer).insert(db.DBox(centre.x, centre.y, centre.x + 0.5, centre.y + 0.010))
    options = db.SaveLayoutOptions()
    options.add_cell(index)
    layout.write(target, options)


def markers(report):
    text = open(report).read()
    found = set()
    for category, body in re.findall(r"<item>.*?<category>'?([^<']*)'?</category>(.*?)</item>", text, re.S):
        for value in re.findall(r"<value>([^<]*)</value>", body):
            found.add((category.strip(), value.strip()))
    return found


def on_edge(value, box):
    numbers = [float(number) for number in re.findall(r"-?\d+\.\d+|-?\d+", value.split(":", 1)[-1])]
    xs = numbers[0::2]
    ys = numbers[1::2]
    return any(abs(x - box.left) < EDGE_UM or abs(x - box.right) < EDGE_UM for x in xs) or \
        any(abs(y - box.bottom) < EDGE_UM or abs(y - box.top) < EDGE_UM for y in ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("box", help="x1,y1,x2,y2 in um")
    parser.add_argument("folder")
    parser.add_argument("--plant", action="store_true", help="add a width error to the second clip")
    args = parser.parse_args()

    deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")
    if not os.path.isfile(deck):
        sys.exit(f"window_drc: FAIL, no deck at {deck}")
    box = db.DBox(*[float(value) for value in args.box.split(",")])
    os.makedirs(args.folder, exist_ok=True)
    found = {}
    for name, source in (("before", args.before), ("after", args.after)):
        gds = os.path.abspath(os.path.join(args.folder, f"{name}.gds"))
        report = os.path.abspath(os.path.join(args.folder, f"{name}.lyrdb"))
        clip(source, box, gds, plant=args.plant and name == "after")
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                             stdout=open(os.path.join(args.folder, f"{name}.log"), "w"), stderr=subprocess.STDOUT)
        if run.returncode != 0 or not os.path.isfile(report):
            sys.exit(f"window_drc: FAIL, the deck did not run on the {name} clip (exit {run.returncode})")
        found[name] = markers(report)
        if not found[name]:
            sys.exit(f"window_drc: FAIL, no marker read from {report}")

    new = found["after"] - found["before"]
    inside = sorted(marker for marker in new if not on_edge(marker[1], box))
    print(f"window_drc: clip {args.box} um, {len(found['before'])} markers before, {len(found['after'])} after, "
          f"{len(new)} new, {len(new) - len(inside)} of them on the clip's edge")
    for category, value in inside[:10]:
        print(f"window_drc: new marker {category}: {value}")
    if inside:
        print(f"window_drc: FAIL, {len(inside)} new markers inside the clip")
        sys.exit(1)
    print("window_drc: PASS, no new marker inside the clip")


if __name__ == "__main__":
    main()
