#!/usr/bin/env python3
import re
import sys
from collections import Counter

# cells that the flow adds, by the prefix of their instance names
ADDED = [
    ("spare cells", r"spare_"),
    ("hold buffers", r"hold\d"),
    ("timing and slew repair", r"(rebuffer|load_slew|max_length|split|wire|gate|clone|remap)\d"),
    ("port buffers", r"(input|output)\d"),
    ("clock tree", r"(clkbuf_|clk_trunk\d|.*_macro_clock(_line)?\d|.*_clk_feed(_delay)?\d|.*_ring_clk_feed\d)"),
    ("scan chain ends", r".*scan_out.*_(buffer|tail)$"),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BLOCKS = ("fakeram", "fakeregfile", "gemm_tile")


def components(def_path):
    inside = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                yield fields[1], fields[2]
    sys.exit(f"cell_count: no COMPONENTS section in {def_path}")


def kind_of(name, master):
    if master.startswith(PHYSICAL):
        return "tap, fill and decap (not counted)"
    if master.startswith(BLOCKS):
        return "memories and tiles (not counted)"
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return label
    return "tie cells" if master.startswith("TIE") else "synthesized logic"


def classify(def_path):
    counts = Counter()
    for name, master in components(def_path):
        counts[kind_of(name, master)] += 1
    if not counts:
        sys.exit(f"cell_count: no cells in {def_path}")
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py TILE_DEF TOP_DEF")
    tile, top = (classify(path) for path in sys.argv[1:3])
    kinds = ["synthesized logic", "tie cells", "port buffers", "scan chain ends", "clock tree",
             "timing and slew repair", "hold buffers"]
    print(f"{'cells':32s} {'tile':>8s} {'top':>8s} {'engine':>9s}")
    totals = [0, 0, 0]
    for kind in kinds:
        row = [tile[kind], top[kind], top[kind] + 8 * tile[kind]]
        totals = [a + b for a, b in zip(totals, row)]
        print(f"{kind:32s} {row[0]:8,d} {row[1]:8,d} {row[2]:9,d}")
    print(f"{'placed cells':32s} {totals[0]:8,d} {totals[1]:8,d} {totals[2]:9,d}")
    for kind in ["spare cells", "tap, fill and decap (not counted)", "memories and tiles (not counted)"]:
        print(f"{kind:32s} {tile[kind]:8,d} {top[kind]:8,d} {top[kind] + 8 * tile[kind]:9,d}")
    known = set(kinds) | {"spare cells", "tap, fill and decap (not counted)", "memories and tiles (not counted)"}
    unknown = (set(tile) | set(top)) - known
    if unknown:
        sys.exit(f"cell_count: cells of no known kind: {sorted(unknown)}")


if __name__ == "__main__":
    main()
