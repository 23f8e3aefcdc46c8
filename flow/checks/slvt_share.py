#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT = 0.32
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
INSTANCE = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s+(\\\S+|\w+)\s*\(")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
SPARE = "spare_"


def flavours(path):
    # the DEF lists each instance once as "- NAME MASTER", the netlist as "MASTER NAME ("; spare cells
    # are counted apart and left out of the share
    counts = Counter()
    spares = 0
    with open(path) as source:
        if path.endswith(".def"):
            inside = False
            for line in source:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    name, master = line.split()[1:3]
                    match = CELL.fullmatch(master)
                    if not match or match.group(1).startswith(PHYSICAL):
                        continue
                    if name.startswith(SPARE):
                        spares += 1
                    else:
                        counts[match.group(2)] += 1
        else:
            for match in INSTANCE.finditer(source.read()):
                if match.group(1).startswith(PHYSICAL):
                    continue
                if match.group(3).startswith(SPARE):
                    spares += 1
                else:
                    counts[match.group(2)] += 1
    return counts, spares


def main():
    if len(sys.argv) < 2:
        print("slvt_share: FAIL, no netlist or DEF given (LEVEL=FILE ...)")
        return 1

    failed = False
    for argument in sys.argv[1:]:
        level, _, path = argument.partition("=")
        try:
            counts, spares = flavours(path)
        except OSError as error:
            print(f"slvt_share: FAIL {level}, cannot read {path}: {error.strerror}")
            failed = True
            continue
        cells = sum(counts.values())
        if cells == 0:
            print(f"slvt_share: FAIL {level}, no standard cells in {path}")
            failed = True
            continue
        share = counts["SL"] / cells
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"slvt_share: {verdict} {level} {100 * share:.1f}% SLVT ({counts['SL']} of {cells} cells, "
              f"LVT {counts['L']}, RVT {counts['R']}, limit {100 * LIMIT:.0f}%; {spares} spare cells apart) in {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
