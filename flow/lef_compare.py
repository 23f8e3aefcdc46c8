#!/usr/bin/env python3
"""Compare the M7 obstructions and the supply pins of two LEF abstracts of the top.

Usage: lef_compare.py OLD.lef NEW.lef

Prints the free M7 bands (the gaps between the M7 obstructions) and the M9 supply
pin shapes of each abstract, and whether the bands keep their x positions and
widths and the supply pins their x positions and widths. Exits 1 when a band moved
or changed width, or when either file has no M7 obstruction or no supply pin.
"""
import re
import sys


def parse(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"lef_compare: no SIZE in {path}")
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S)
    m7 = []
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                continue
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer == "M7":
                m7.append(tuple(float(value) for value in rect.groups()))
    supplies = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN\s+{net}\b(.*?)^\s*END\s+{net}\b", text, re.M | re.S)
        shapes = []
        if pin:
            layer = None
            for line in pin.group(1).splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                    continue
                rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                if rect:
                    shapes.append((layer,) + tuple(float(value) for value in rect.groups()))
        supplies[net] = shapes
    return (float(size.group(1)), float(size.group(2))), sorted(m7), supplies


def free_bands(width, rects):
    spans = sorted((x0, x1) for x0, _, x1, _ in rects)
    bands = []
    edge = 0.0
    for x0, x1 in spans:
        if x0 > edge + 1e-6:
            bands.append((edge, x0))
        edge = max(edge, x1)
    if edge < width - 1e-6:
        bands.append((edge, width))
    return bands


def wide_columns(shapes):
    # the supply pins' straps: shapes at least 1 um wide, by x range
    return sorted({(round(x0, 3), round(x1, 3)) for _, x0, _, x1, _ in shapes if x1 - x0 >= 1.0})


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py OLD.lef NEW.lef")
    views = [parse(path) for path in sys.argv[1:]]
    failed = False
    for path, (size, m7, supplies) in zip(sys.argv[1:], views):
        print(f"{path}: outline {size[0]:.3f} x {size[1]:.3f} um, {len(m7)} M7 obstructions, "
              f"supply shapes VDD {len(supplies['VDD'])}, VSS {len(supplies['VSS'])}")
        if not m7 or not supplies["VDD"] or not supplies["VSS"]:
            print(f"lef_compare: FAIL, {path} has no M7 obstruction or no supply pin")
            failed = True
    if failed:
        sys.exit(1)
    (old_size, old_m7, old_supply), (new_size, new_m7, new_supply) = views
    old_bands, new_bands = free_bands(old_size[0], old_m7), free_bands(new_size[0], new_m7)
    print(f"free M7 bands: {len(old_bands)} and {len(new_bands)}")
    for index in range(max(len(old_bands), len(new_bands))):
        old = old_bands[index] if index < len(old_bands) else None
        new = new_bands[index] if index < len(new_bands) else None
        same = old is not None and new is not None and all(abs(a - b) < 0.0005 for a, b in zip(old, new))
        failed |= not same
        describe = lambda band: "none" if band is None else f"x {band[0]:.3f} to {band[1]:.3f} ({band[1] - band[0]:.3f} um)"
        print(f"  band {index + 1:2d}: {describe(old):34s} {describe(new):34s} {'same' if same else 'MOVED'}")
    heights = {round(y1 - y0, 3) for _, y0, _, y1 in new_m7}
    print(f"M7 obstructions of the second view span {sorted(heights)} um in y, its height {new_size[1]:.3f} um")
    for net in ("VDD", "VSS"):
        old_columns, new_columns = wide_columns(old_supply[net]), wide_columns(new_supply[net])
        same = old_columns == new_columns
        layers = sorted({shape[0] for shape in new_supply[net]})
        spans = sorted({(round(shape[2], 3), round(shape[4], 3)) for shape in new_supply[net]})
        print(f"{net}: {len(old_columns)} and {len(new_columns)} straps of 1 um or more, x positions and widths "
              f"{'the same' if same else 'DIFFER'}; second view on {', '.join(layers)}, y from "
              f"{min(span[0] for span in spans):.3f} to {max(span[1] for span in spans):.3f} um")
    print(f"lef_compare: {'FAIL, a band moved or changed width' if failed else 'PASS, every band in place'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
