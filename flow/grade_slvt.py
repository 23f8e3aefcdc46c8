#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import cell_count  # noqa: E402
import slvt_share  # noqa: E402

KINDS = ["synthesized logic", "tie cells", "port buffers", "scan chain ends", "clock tree",
         "timing and slew repair", "hold buffers"]
SPARES = "spare cells"
NOT_COUNTED = ("tap, fill and decap (not counted)", "memories and tiles (not counted)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = [("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
          ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", "")]
CORNERS = {"SS": (0.63, 100.0), "TT": (0.7, 25.0)}
CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
UNITS = {"f": 1e-9, "p": 1e-6, "n": 1e-3, "u": 1.0, "m": 1e3, "": 1e6}
LIBERTY = re.compile(
    r"\bcell\s*\(\s*\"?(?P<cell>\w+)\"?\s*\)"
    r"|\bleakage_power\s*\(\s*\)\s*\{(?P<group>[^{}]*)\}"
    r"|\bcell_leakage_power\s*:\s*(?P<total>[-+\d.eE]+)"
    r"|\bleakage_power_unit\s*:\s*\"?(?P<unit>[\d.]+)\s*(?P<prefix>[fpnum]?)W\"?"
    r"|\bnom_temperature\s*:\s*(?P<temperature>[-+\d.eE]+)"
    r"|\bnom_voltage\s*:\s*(?P<voltage>[-+\d.eE]+)")


class Unreadable(Exception):
    pass


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror or error}")
    except EOFError:
        raise Unreadable(f"{path} ends early")

    # a cell's leakage is its cell_leakage_power, or else the sum of its leakage_power groups without a
    # when condition, which the kit gives as the mean over its states
    # The timer instead weights each state by the product of its pins' probabilities. Where the states
    # name outputs these add up to less than one (half for an inverter), so its figure is about a third low.
    scale = temperature = voltage = None
    leakage = {}
    cell = None
    for match in LIBERTY.finditer(text):
        if match.group("cell"):
            cell = match.group("cell")
            leakage.setdefault(cell, None)
        elif match.group("group") is not None:
            body = match.group("group")
            if cell is None or re.search(r"\bwhen\s*:", body):
                continue
            value = re.search(r"\bvalue\s*:\s*\"?([-+\d.eE]+)", body)
            if not value:
                raise Unreadable(f"{path}: a leakage_power group of {cell} has no value")
            leakage[cell] = (leakage[cell] or 0.0) + float(value.group(1))
        elif match.group("total"):
            if cell is not None:
                leakage[cell] = float(match.group("total"))
        elif match.group("unit"):
            scale = float(match.group("unit")) * UNITS[match.group("prefix")]
        elif match.group("temperature"):
            temperature = float(match.group("temperature"))
        elif match.group("voltage"):
            voltage = float(match.group("voltage"))
    if scale is None or temperature is None or voltage is None:
        raise Unreadable(f"{path}: no leakage_power_unit, nom_temperature or nom_voltage in the header")
    if not leakage:
        raise Unreadable(f"{path}: no cells")
    return {cell: None if value is None else value * scale for cell, value in leakage.items()}, temperature, voltage


def read_corner(folder, corner):
    cells = {}
    conditions = set()
    files = []
    for flavour in FLAVOURS.values():
        for group, date, suffix in GROUPS:
            path = os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib{suffix}")
            library, temperature, voltage = read_liberty(path)
            cells.update(library)
            conditions.add((voltage, temperature))
            files.append(path)
    if len(conditions) != 1:
        raise Unreadable(f"the {corner} libraries disagree on voltage and temperature: {sorted(conditions)}")
    voltage, temperature = conditions.pop()
    if (voltage, temperature) != CORNERS[corner]:
        expected = CORNERS[corner]
        raise Unreadable(f"the {corner} libraries are at {voltage} V, {temperature} C, "
                         f"not {expected[0]} V, {expected[1]} C")
    return cells, voltage, temperature, len(files)


def finish_slack(path):
    slack = {}
    try:
        with open(path) as report:
            for line in report:
                match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
                if match and match.group(1) not in slack:
                    slack[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise Unreadable(f"{path}: a worst slack is not a number")
    if set(slack) != {"max", "min"}:
        raise Unreadable(f"{path}: no worst slack max and min")
    return slack


def read_level(def_path, libraries):
    stem = def_path[:-len(".def")] if def_path.endswith(".def") else def_path
    netlist_path = stem + ".v"
    counts = Counter()
    masters = Counter()
    spare_masters = Counter()
    try:
        for name, master in cell_count.components(def_path):
            kind = cell_count.kind_of(name, master)
            if kind in NOT_COUNTED:
                counts[kind] += 1
                continue
            cell = CELL.fullmatch(master)
            if not cell:
                raise Unreadable(f"{def_path}: {name} is a {master}, which is no cell of the kit")
            masters[master] += 1
            if kind == SPARES:
                spare_masters[master] += 1
                counts[(SPARES, cell.group(2))] += 1
            elif kind in KINDS:
                counts[(kind, cell.group(2))] += 1
            else:
                raise Unreadable(f"{def_path}: {name} is of no known kind ({kind})")
        with open(netlist_path) as source:
            netlist = Counter(match.group(1) for match in INSTANCE.finditer(source.read())
                              if not match.group(1).startswith(cell_count.PHYSICAL))
    except OSError as error:
        raise Unreadable(f"cannot read {error.filename}: {error.strerror}")
    if not masters:
        raise Unreadable(f"{def_path}: no standard cells")

    # the netlist that the leakage is read for must hold exactly the DEF's cells
    if netlist != masters:
        differing = sorted(set(netlist) ^ set(masters) | {m for m in netlist if netlist[m] != masters[m]})
        raise Unreadable(f"{netlist_path} and {def_path} differ in {len(differing)} cell types, "
                         f"for example {', '.join(differing[:3])}")

    # the share is judged as the project's SLVT check judges it
    share_counts, share_spares = slvt_share.flavours(def_path)
    placed = Counter({flavour: sum(counts[(kind, flavour)] for kind in KINDS) for flavour in FLAVOURS})
    spares = sum(counts[(SPARES, flavour)] for flavour in FLAVOURS)
    if +share_counts != +placed or share_spares != spares:
        raise Unreadable(f"{def_path}: the SLVT check counts {dict(share_counts)} and {share_spares} spares, "
                         f"the classes {dict(placed)} and {spares}")

    leakage = {}
    for corner, (cells, _, _, _) in libraries.items():
        for master, number in masters.items():
            value = cells.get(master)
            if value is None:
                raise Unreadable(f"no {corner} leakage for {master} ({number} in {def_path})")
            flavour = CELL.fullmatch(master).group(2)
            leakage[(corner, flavour)] = leakage.get((corner, flavour), 0.0) + number * value
            if master in spare_masters:
                leakage[(corner, SPARES)] = leakage.get((corner, SPARES), 0.0) + spare_masters[master] * value
    slack = finish_slack(stem + ".results.txt")
    return counts, leakage, slack


def main():
    parser = argparse.ArgumentParser(description="SLVT cells by class and leakage at SS and TT of finished levels")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("levels", nargs="+", metavar="LABEL=DEF",
                        help="finished DEF, with its netlist (.v) and finish report (.results.txt) beside it")
    arguments = parser.parse_args()

    try:
        libraries = {corner: read_corner(arguments.liberty, corner) for corner in CORNERS}
        levels = []
        for argument in arguments.levels:
            label, _, path = argument.partition("=")
            if not path:
                raise Unreadable(f"{argument} is not LABEL=DEF")
            levels.append((label, path, *read_level(path, libraries)))
    except Unreadable as error:
        sys.exit(f"grade_slvt: FAIL, {error}")

    width = max(12, max(len(label) for label, *_ in levels) + 2)

    def row(title, values, form="{:,d}"):
        print(f"{title:34s}" + "".join(f"{form.format(value):>{width}s}" for value in values))

    for label, path, *_ in levels:
        print(f"{label}: {path}")
    for corner, (_, voltage, temperature, files) in libraries.items():
        print(f"{corner} Liberty: {files} files at {voltage:g} V, {temperature:g} C (nom_voltage, nom_temperature)")
    print()
    row("cells", [label for label, *_ in levels], "{}")

    def placed(counts, kind):
        return sum(counts[(kind, flavour)] for flavour in FLAVOURS)

    print("all flavours")
    for kind in KINDS:
        row(f"  {kind}", [placed(counts, kind) for _, _, counts, _, _ in levels])
    row("  placed cells", [sum(placed(counts, kind) for kind in KINDS) for _, _, counts, _, _ in levels])
    for flavour, name in FLAVOURS.items():
        print(name)
        for kind in KINDS:
            row(f"  {kind}", [counts[(kind, flavour)] for _, _, counts, _, _ in levels])
        row("  placed cells", [sum(counts[(kind, flavour)] for kind in KINDS) for _, _, counts, _, _ in levels])
    shares = []
    for _, _, counts, _, _ in levels:
        total = sum(placed(counts, kind) for kind in KINDS)
        shares.append(100.0 * sum(counts[(kind, "SL")] for kind in KINDS) / total)
    row("SLVT share of placed cells (%)", shares, "{:.1f}")
    row(f"{SPARES} (apart)", [placed(counts, SPARES) for _, _, counts, _, _ in levels])
    row("SLVT spare cells", [counts[(SPARES, "SL")] for _, _, counts, _, _ in levels])
    print()

    for corner, (_, voltage, temperature, _) in libraries.items():
        print(f"leakage at {corner}, {voltage:g} V, {temperature:g} C (uW)")
        for flavour, name in FLAVOURS.items():
            row(f"  {name}", [leakage.get((corner, flavour), 0.0) for _, _, _, leakage, _ in levels], "{:,.2f}")
        row("  total", [sum(leakage.get((corner, flavour), 0.0) for flavour in FLAVOURS)
                        for _, _, _, leakage, _ in levels], "{:,.2f}")
        row("  of which spare cells", [leakage.get((corner, SPARES), 0.0) for _, _, _, leakage, _ in levels],
            "{:,.2f}")
    print()

    print("finish report, slow and fast corners (ps)")
    row("  worst setup slack", [slack["max"] for *_, slack in levels], "{:.1f}")
    row("  worst hold slack", [slack["min"] for *_, slack in levels], "{:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
