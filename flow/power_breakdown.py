#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE_MW = 0.001

# cell classes, by master first and then by the names that the flow gives the cells it adds
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MEMORIES = ("fakeram", "fakeregfile")
TILE = "gemm_tile"
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|load_slew|max_length|split|wire|gate|clone|remap|input|output)\d+$")
CLOCK_TREE = re.compile(r"clkbuf_|clk_trunk\d|.*_macro_clock(_line)?\d|.*_clk_feed(_delay)?\d|.*_ring_clk_feed\d")
SCAN_END = re.compile(r".*scan_out.*_(buffer|tail)$")
ANONYMOUS = re.compile(r"_\d+_$")
ADDED_NAME = re.compile(r"[a-z_]+\d+$")
STANDARD = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLASSES = ["clock tree buffers", "clock gates", "registers", "memories", "repair buffers", "hold buffers",
           "synthesized logic", "scan chain ends", "tie cells", "spare cells", "tap and fill cells", "tiles"]

ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)

# timing report lines
PATH_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay \((propagated|ideal)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip()).lstrip("\\").strip()


def folded(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_group(name):
    return folded(name.split("$")[0])


def base_port(name):
    return re.sub(r"\[\d+\]$", "", name)


def megawatts(value):
    return value * 1000.0


# inputs

def read_report(folder):
    path = folder / "report.json"
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unreadable(f"{path} lacks the figures {', '.join(missing)}")
    return report.get("name", folder.name), {name: float(figures[name]) for name in FIGURES}


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    rows = {}
    try:
        table = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with table:
        if table.readline().rstrip("\n").split("\t") != HEADER:
            raise Unreadable(f"{path} line 1 is not the header {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Unreadable(f"{path} line {number}: {len(fields)} fields, {len(HEADER)} expected")
            try:
                values = [megawatts(float(value)) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path} line {number}: a power is not a number")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise Unreadable(f"{path} line {number}: a power is negative or not finite")
            if fields[0] in rows:
                raise Unreadable(f"{path} line {number}: {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unreadable(f"{path} holds no instances")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    pins = {}
    depth = None
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.fullmatch(line)
            if match and depth is None:
                try:
                    pins[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Unreadable(f"{path} line {number}: an activity is not a number")
                continue

            # the file ends with the loop that applies the table; nothing else may follow the table
            if depth is None and line.startswith("foreach "):
                depth = 0
            if depth is None and line.strip():
                raise Unreadable(f"{path} line {number}: not an activity line: {line[:80]}")
            if depth is not None:
                if match:
                    raise Unreadable(f"{path} line {number}: an activity line after the loop")
                depth += line.count("{") - line.count("}")
    if depth != 0:
        raise Unreadable(f"{path} ends without its loop or inside it")
    if not pins:
        raise Unreadable(f"{path} holds no activity")
    return pins


class Netlist:
    def __init__(self, folder):
        path = folder / "layout" / "final.v"
        try:
            text = path.read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        self.masters = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        aliases = {unescape(left): unescape(right) for left, right in ASSIGN.findall(text)}
        self.aliases = aliases

        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = (None, bit)
                elif direction == "output":
                    self.loads[aliases.get(bit, bit)].append((None, bit))

        for master, name, body in INSTANCE.findall(text):
            if master == "module":
                continue
            name = unescape(name)
            self.masters[name] = master
            standard = bool(STANDARD.match(master))
            for pin, value in CONNECTION.findall(body):
                nets = value[1:-1].split(",") if value.startswith("{") else [value]
                for net in nets:
                    net = unescape(net)
                    if not net or "'" in net:
                        continue
                    output = pin in OUTPUT_PINS if standard else "out" in pin
                    if output:
                        self.outputs[name].append((pin, net))
                        self.driver[net] = (name, pin)
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))
        if not self.masters:
            raise Unreadable(f"{path} holds no instances")


# classes

def classify(name, master):
    if master.startswith(PHYSICAL):
        return "tap and fill cells", None
    if master == TILE:
        return "tiles", None
    if master.startswith(MEMORIES):
        return "memories", folded(name.split(".")[0])
    if name.startswith("spare_"):
        return "spare cells", None
    if master.startswith("TIE"):
        return "tie cells", None
    if not STANDARD.match(master):
        return None, None
    if HOLD.match(name):
        return "hold buffers", None
    match = REPAIR.match(name)
    if match:
        return "repair buffers", match.group(1)
    if CLOCK_TREE.match(name):
        if "_macro_clock" in name:
            return "clock tree buffers", "memory clock drivers and lines"
        if "_clk_feed" in name:
            return "clock tree buffers", "tile clock feeds"
        return "clock tree buffers", "ring_clk tree" if "ring_clk" in name else "clk tree"
    if master.startswith("ICG"):
        return "clock gates", None
    if master.startswith(SEQUENTIAL):
        return "registers", register_group(name)
    if SCAN_END.match(name):
        return "scan chain ends", None
    if "." in name:
        return "synthesized logic", folded(name.split(".")[0])
    if ANONYMOUS.match(name):
        return "synthesized logic", None
    if ADDED_NAME.match(name):
        return None, None
    return "synthesized logic", ""


def unit_of(name):
    return folded(name.split(".")[0]) if "." in name else ""


class Level:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.name, self.figures = read_report(self.folder)
        self.rows = read_instances(self.folder)
        self.activity = read_activity(self.folder)
        self.netlist = Netlist(self.folder)

        self.classes = {}
        unknown = []
        for name, (master, _) in self.rows.items():
            kind, detail = classify(name, master)
            if kind is None:
                unknown.append(f"{name} ({master})")
            self.classes[name] = (kind, detail)
        if unknown:
            raise Unreadable(f"{len(unknown)} instances fall in no class, such as {', '.join(unknown[:5])}")
        missing = [name for name in self.rows
                   if name not in self.netlist.masters and self.classes[name][0] != "tap and fill cells"]
        if missing:
            raise Unreadable(f"{len(missing)} instances of the power table are not in the netlist, "
                             f"such as {missing[0]}")

        self.check_sum()
        self.attribute_logic()
        self.trace_clocks()

    def own(self, name):
        return self.classes[name][0] not in ("memories", "tiles")

    def check_sum(self):
        own = sum(values[3] for name, (_, values) in self.rows.items() if self.own(name))
        expected = self.figures["power_mw"] - self.figures["macro_power_mw"]
        if abs(own - expected) > TOLERANCE_MW:
            raise Unreadable(f"the instances outside the macros add up to {own:.4f} mW, but report.json gives "
                             f"{expected:.4f} mW for them")
        self.own_mw = own

    # An unnamed gate takes the unit of the nearest named cell that it feeds, found backwards from
    # every named cell and output port at once, through other unnamed gates and the flow's buffers.
    def attribute_logic(self):
        netlist = self.netlist
        self.units = {}
        passing = {"synthesized logic", "repair buffers", "hold buffers", "scan chain ends"}
        queue = deque()
        for name, (kind, detail) in self.classes.items():
            if kind in ("registers", "memories") or (kind == "synthesized logic" and detail is not None):
                unit = unit_of(name) if kind != "memories" else detail
                self.units[name] = unit
                queue.extend((net, unit) for _, net in netlist.inputs[name])
            elif kind == "tiles":
                queue.extend((net, "tile inputs") for _, net in netlist.inputs[name])
        for port, direction in netlist.ports.items():
            if direction == "output":
                queue.append((netlist.aliases.get(port, port), "output ports"))
        seen = set()
        while queue:
            net, unit = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            cell = netlist.driver.get(net, (None, None))[0]
            if cell is None or cell in self.units or self.classes.get(cell, (None,))[0] not in passing:
                continue
            self.units[cell] = unit
            queue.extend((input_net, unit) for _, input_net in netlist.inputs[cell])
        for name, (kind, detail) in self.classes.items():
            if kind == "synthesized logic" and detail is None:
                self.classes[name] = (kind, self.units.get(name, "unattributed"))

    # each register's clock port and nearest clock gate, through the tree's buffers and gates
    def trace_clocks(self):
        netlist = self.netlist
        self.clock_of = {}
        found = {}

        def nearest(net):
            if net not in found:
                cell = netlist.driver.get(net, (None, None))[0]
                master = netlist.masters.get(cell, "")
                following = [value for pin, value in netlist.inputs.get(cell, [])
                             if pin == ("CLK" if master.startswith("ICG") else "A")]
                if cell is None:
                    found[net] = (net if netlist.ports.get(net) == "input" else None, None)
                elif not master.startswith(("ICG", "BUF", "INV")) or not following:
                    found[net] = (None, None)
                elif master.startswith("ICG"):
                    found[net] = (nearest(following[0])[0], cell)
                else:
                    found[net] = nearest(following[0])
            return found[net]

        for name, (kind, _) in self.classes.items():
            if kind in ("registers", "clock gates"):
                clock = [net for pin, net in netlist.inputs[name] if pin == "CLK"]
                self.clock_of[name] = nearest(clock[0]) if clock else (None, None)

    def pin_rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}")


# tables

def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(title):
    return f"\n{title}\n{'-' * len(title)}\n"


def mw(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,d}"


def class_power(level):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, values) in level.rows.items():
        entry = totals[level.classes[name][0]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
    return totals


def detail_power(level, kind):
    totals = defaultdict(lambda: [0, 0.0])
    for name, (master, values) in level.rows.items():
        if level.classes[name][0] == kind:
            entry = totals[level.classes[name][1] or "(own module)"]
            entry[0] += 1
            entry[1] += values[3]
    return totals


def register_groups(level):
    groups = {}
    for name, (master, values) in level.rows.items():
        kind, group = level.classes[name]
        if kind != "registers":
            continue
        port, gate = level.clock_of.get(name, (None, None))
        entry = groups.setdefault(group, {"cells": 0, "mw": 0.0, "clock": Counter(), "gates": Counter(),
                                          "clocked": 0.0, "changes": 0.0, "timed": 0})
        entry["cells"] += 1
        entry["mw"] += values[3]
        entry["clock"][port] += 1
        entry["gates"][gate or "-"] += 1
        clock_pin = level.pin_rate(name, "CLK")
        output = level.pin_rate(name, "QN") or level.pin_rate(name, "Q")
        free = level.activity.get(port) if port else None
        if clock_pin and output and free and free[0] > 0:
            entry["clocked"] += clock_pin[0] / free[0]
            entry["changes"] += output[0] / (free[0] / 2.0)
            entry["timed"] += 1
    for group, entry in groups.items():
        if entry["timed"] != entry["cells"]:
            raise Unreadable(f"register group {group}: {entry['cells'] - entry['timed']} registers without a "
                             f"clock port or activity")
        entry["clocked"] /= entry["timed"]
        entry["changes"] /= entry["timed"]
    return groups


def print_figures(levels):
    headers = ["figure"] + [level.name for level in levels] + (["change"] if len(levels) == 2 else [])
    rows = []
    for name in FIGURES:
        values = [level.figures[name] for level in levels]
        row = [name] + [mw(value) for value in values]
        if len(levels) == 2:
            row.append(f"{values[1] - values[0]:+.3f}")
        rows.append(row)
    own = [level.own_mw for level in levels]
    rows.append(["own logic (power less macros)"] + [mw(value) for value in own]
                + ([f"{own[1] - own[0]:+.3f}"] if len(levels) == 2 else []))
    print(heading("Figures of report.json (mW)"))
    print(rst_table(headers, rows))


def print_classes(levels):
    tables = [class_power(level) for level in levels]
    print(heading("Power by class (mW)"))
    if len(levels) == 1:
        headers = ["class", "cells", "internal", "switching", "leakage", "total", "share of own"]
        rows = []
        for kind in CLASSES:
            cells, internal, switching, leakage, total = tables[0].get(kind, [0, 0.0, 0.0, 0.0, 0.0])
            share = "" if kind in ("memories", "tiles") else f"{100.0 * total / levels[0].own_mw:.1f}%"
            rows.append([kind, count(cells), mw(internal), mw(switching), mw(leakage), mw(total), share])
        rows.append(["own logic", "", "", "", "", mw(levels[0].own_mw), "100.0%"])
        print(rst_table(headers, rows))
    else:
        headers = ["class", "cells before", "cells after", "mW before", "mW after", "change"]
        rows = []
        for kind in CLASSES:
            before, after = (table.get(kind, [0, 0.0, 0.0, 0.0, 0.0]) for table in tables)
            rows.append([kind, count(before[0]), count(after[0]), mw(before[4]), mw(after[4]),
                         f"{after[4] - before[4]:+.3f}"])
        rows.append(["own logic", "", "", mw(levels[0].own_mw), mw(levels[1].own_mw),
                     f"{levels[1].own_mw - levels[0].own_mw:+.3f}"])
        print(rst_table(headers, rows))
    outside = [level.figures["macro_power_mw"] - tables[index].get("memories", [0, 0.0, 0.0, 0.0, 0.0])[4]
               for index, level in enumerate(levels)]
    if any(value > TOLERANCE_MW for value in outside):
        print("\nmacro power that report.json counts beyond the memories' rows (each tile by its own run, and "
              "the fixed memory estimates): " + ", ".join(f"{mw(value)} mW" for value in outside))


def print_details(levels, kind, title, limit):
    tables = [detail_power(level, kind) for level in levels]
    keys = sorted(set().union(*tables), key=lambda key: -max(table.get(key, [0, 0.0])[1] for table in tables))
    if not keys:
        return
    print(heading(title))
    if len(levels) == 1:
        rows = [[key, count(tables[0][key][0]), mw(tables[0][key][1])] for key in keys[:limit]]
        print(rst_table(["name", "cells", "mW"], rows))
    else:
        rows = []
        for key in keys[:limit]:
            before, after = (table.get(key, [0, 0.0]) for table in tables)
            rows.append([key, count(before[0]), count(after[0]), mw(before[1]), mw(after[1]),
                         f"{after[1] - before[1]:+.3f}"])
        print(rst_table(["name", "cells before", "cells after", "mW before", "mW after", "change"], rows))
    if len(keys) > limit:
        print(f"\n{len(keys) - limit} more not shown")


def print_registers(levels, limit):
    tables = [register_groups(level) for level in levels]
    keys = sorted(set().union(*tables), key=lambda key: -max(table[key]["mw"] for table in tables if key in table))
    print(heading("Registers by group"))
    print("Clocked is the share of the free clock's edges that reach the group's clock pins, and changes the share "
          "of the free clock's cycles in which an output toggles, both averaged over the group. Per edge is "
          "changes over clocked, and a group clocked with no change is marked idle.\n")
    headers = ["group", "clock"]
    for level in levels:
        suffix = f" ({level.name})" if len(levels) == 2 else ""
        headers += [f"cells{suffix}", f"mW{suffix}", f"clocked{suffix}", f"changes{suffix}"]
    headers += ["per edge", "idle"]
    rows = []
    for key in keys[:limit]:
        entries = [table.get(key) for table in tables]
        present = [entry for entry in entries if entry]
        row = [key, "/".join(sorted(str(port) for port in present[-1]["clock"]))]
        for entry in entries:
            if entry:
                row += [count(entry["cells"]), mw(entry["mw"]), f"{100.0 * entry['clocked']:.1f}%",
                        f"{100.0 * entry['changes']:.2f}%"]
            else:
                row += ["", "", "", ""]
        per_edge = present[-1]["changes"] / present[-1]["clocked"] if present[-1]["clocked"] else 0.0
        row += [f"{100.0 * per_edge:.1f}%", "idle" if present[-1]["clocked"] > 0.05 and per_edge < 0.01 else ""]
        rows.append(row)
    print(rst_table(headers, rows))
    if len(keys) > limit:
        print(f"\n{len(keys) - limit} more groups not shown")


def print_gates(levels):
    print(heading("Clock gates"))
    headers = ["gate", "clock"]
    for level in levels:
        suffix = f" ({level.name})" if len(levels) == 2 else ""
        headers += [f"enable duty{suffix}", f"registers{suffix}", f"their mW{suffix}", f"gate mW{suffix}"]
    tables = []
    for level in levels:
        table = {}
        for name, (master, values) in level.rows.items():
            if level.classes[name][0] != "clock gates":
                continue
            enable = level.pin_rate(name, "ENA")
            if enable is None:
                raise Unreadable(f"clock gate {name} has no activity at ENA")
            table[name] = {"duty": enable[1], "registers": 0, "mw": 0.0, "gate": values[3],
                           "clock": level.clock_of.get(name, (None, None))[0]}
        for name, (master, values) in level.rows.items():
            if level.classes[name][0] == "registers":
                gate = level.clock_of.get(name, (None, None))[1]
                if gate:
                    table[gate]["registers"] += 1
                    table[gate]["mw"] += values[3]
        tables.append(table)
    rows = []
    for key in sorted(set().union(*tables)):
        entries = [table.get(key) for table in tables]
        row = [key, str([entry for entry in entries if entry][-1]["clock"])]
        for entry in entries:
            row += ([f"{100.0 * entry['duty']:.1f}%", count(entry["registers"]), mw(entry["mw"]), mw(entry["gate"])]
                    if entry else ["", "", "", ""])
        rows.append(row)
    print(rst_table(headers, rows))


# flow-added cells by the nets that take them

class Cells:
    def __init__(self, level, lefs):
        self.level = level
        self.netlist = level.netlist
        self.sizes = {}
        for path in lefs:
            self.read_lef(path)
        self.read_placement(level.folder / "layout" / "final.def")

    def read_lef(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.MULTILINE | re.DOTALL):
            self.sizes[name] = (float(width), float(height))

    def read_placement(self, path):
        self.places = {}
        units = None
        inside = False
        try:
            source = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        with source:
            for line in source:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if place:
                        self.places[unescape(fields[1])] = (int(place.group(1)) / units, int(place.group(2)) / units,
                                                            fields[2], place.group(3))
        if units is None or not self.places:
            raise Unreadable(f"{path} has no units or no placed components")

    def box(self, name):
        x, y, master, orientation = self.places[name]
        if master not in self.sizes:
            raise Unreadable(f"no LEF gives the size of {master}")
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # regions of the top from its blocks: the array of tiles, the strip above it, the gap west of it, and
    # the leg of memories in its bands
    def regions(self):
        tiles = [self.box(name) for name, (kind, _) in self.level.classes.items() if kind == "tiles"]
        memories = {name: self.box(name) for name, (kind, _) in self.level.classes.items() if kind == "memories"}
        if not tiles or not memories or not self.sizes:
            return None
        array = (min(box[0] for box in tiles), min(box[1] for box in tiles),
                 max(box[2] for box in tiles), max(box[3] for box in tiles))
        leg_east = max(box[2] for box in memories.values())
        north_band = max(box[1] for box in memories.values())
        memory_top = max(box[3] for box in memories.values())
        north_names = sorted({name.split(".")[0] for name, box in memories.items() if box[1] >= north_band})
        south_names = sorted({folded(name.split(".")[0]) for name, box in memories.items() if box[1] < north_band})

        def region(x, y):
            if x >= array[0]:
                return "strip above the array" if y >= array[3] else "tile array, channels and margins"
            if x >= leg_east:
                return "gap between leg and array"
            if y >= memory_top:
                return "leg, above the memories"
            if y >= north_band:
                return f"leg, band of {', '.join(north_names)}"
            return f"leg, band of {', '.join(south_names)}"
        return region

    def source(self, net):
        netlist = self.netlist
        while True:
            cell, pin = netlist.driver.get(net, (None, None))
            if cell is None:
                if pin is None:
                    return "undriven"
                return f"port {base_port(pin)}"
            kind, detail = self.level.classes.get(cell, (None, None))
            passing = [value for name, value in netlist.inputs[cell] if name == "A"]
            if kind in ("repair buffers", "hold buffers", "synthesized logic") and passing and \
                    netlist.masters[cell].startswith(("BUF", "INV")):
                net = passing[0]
                continue
            if kind == "repair buffers":
                return f"logic of {self.level.units.get(cell, 'unattributed')}"
            if kind == "registers":
                return f"register {detail}"
            if kind == "tiles":
                return f"tile pin {base_port(pin)}"
            if kind == "memories":
                return f"memory {detail}"
            if kind == "synthesized logic":
                return f"logic of {detail or '(own module)'}"
            return kind or "unknown"

    def sinks(self, net, found=None):
        found = [] if found is None else found
        for cell, pin in self.netlist.loads.get(net, []):
            kind = self.level.classes.get(cell, (None, None))[0] if cell else None
            buffer = cell and self.netlist.masters[cell].startswith(("BUF", "INV"))
            if buffer and kind in ("repair buffers", "hold buffers"):
                for _, following in self.netlist.outputs[cell]:
                    self.sinks(following, found)
            else:
                found.append((cell, pin))
        return found

    # a hold buffer counts for the first class that one of its sinks falls in, as the tree stage counts them
    def hold_class(self, name):
        netlist = self.netlist
        source_net = [value for pin, value in netlist.inputs[name] if pin == "A"][0]
        source = self.source(source_net)
        sinks = self.sinks(netlist.outputs[name][0][1])
        return path_class(source, [(netlist.masters.get(cell), cell, pin) for cell, pin in sinks])

    def print_hold(self):
        counts = defaultdict(lambda: [0, 0.0])
        for name, (master, values) in self.level.rows.items():
            if self.level.classes[name][0] == "hold buffers":
                kind = self.hold_class(name)
                counts[kind][0] += 1
                counts[kind][1] += values[3]
        print(heading("Hold buffers by class"))
        ranked = sorted(counts.items(), key=lambda item: -item[1][0])
        rows = [[kind, count(cells), mw(power)] for kind, (cells, power) in ranked]
        rows.append(["all", count(sum(entry[0] for entry in counts.values())),
                     mw(sum(entry[1] for entry in counts.values()))])
        print(rst_table(["class", "cells", "mW"], rows))

    def print_repair(self, limit):
        region = self.regions()
        by_source = defaultdict(Counter)
        by_region = defaultdict(Counter)
        power = defaultdict(float)
        kinds = Counter()
        for name, (master, values) in self.level.rows.items():
            kind, detail = self.level.classes[name]
            if kind not in ("repair buffers", "hold buffers"):
                continue
            detail = detail if kind == "repair buffers" else "hold"
            kinds[detail] += 1
            input_net = [value for pin, value in self.netlist.inputs[name] if pin == "A"]
            if input_net and master.startswith(("BUF", "INV")):
                source = self.source(input_net[0])
            else:
                source = f"rebuilt logic of {self.level.units.get(name, 'unattributed')}"
            if kind == "repair buffers":
                by_source[source][detail] += 1
                power[source] += values[3]
            if region:
                x, y, _, _ = self.places[name]
                by_region[region(x, y)][detail] += 1

        order = [kind for kind, _ in kinds.most_common() if kind != "hold"] + ["hold"]
        repair = [kind for kind in order if kind != "hold"]
        print(heading("Repair cells by the source of the net they buffer"))
        rows = []
        for source in sorted(by_source, key=lambda key: (-power[key], -sum(by_source[key].values())))[:limit]:
            rows.append([source, count(sum(by_source[source].values()))]
                        + [count(by_source[source][kind]) for kind in repair] + [mw(power[source])])
        totals = Counter()
        for counter in by_source.values():
            totals.update(counter)
        rows.append(["all", count(sum(totals.values()))] + [count(totals[kind]) for kind in repair]
                    + [mw(sum(power.values()))])
        print(rst_table(["source", "cells"] + repair + ["mW"], rows))
        if len(by_source) > limit:
            print(f"\n{len(by_source) - limit} more sources not shown")

        if region:
            print(heading("Repair and hold cells by region"))
            rows = []
            for name in sorted(by_region, key=lambda key: -sum(by_region[key].values())):
                rows.append([name] + [count(by_region[name][kind]) for kind in order])
            print(rst_table(["region"] + order, rows))


def path_class(source, sinks):
    ranked = []
    for master, cell, pin in sinks:
        if cell is None:
            ranked.append((6, f"output ports {base_port(pin)}"))
        elif master and master.startswith(MEMORIES):
            ranked.append((0, "memory inputs"))
        elif master == TILE and "scan" in pin:
            ranked.append((1, "scan hops to or from a tile"))
        elif source.startswith("tile pin") and "scan" in source:
            ranked.append((1, "scan hops to or from a tile"))
        elif pin == "SI" and source.startswith("port"):
            ranked.append((2, "scan inputs into the first register"))
        elif pin == "SI":
            ranked.append((3, "scan hops between registers"))
        elif master == TILE:
            ranked.append((5, "into tile inputs"))
        elif source.startswith("port"):
            ranked.append((4, f"input ports {source[5:]}"))
        elif source.startswith("tile pin"):
            ranked.append((5, "tile outputs into registers"))
        elif source.startswith("memory"):
            ranked.append((5, "memory outputs into registers"))
        else:
            ranked.append((7, "register to register"))
    if not ranked:
        return "no sink"
    return min(ranked)[1]


# hold paths from the timer: each path's hold buffer delay, and the slack that it would have without it

def read_paths(path):
    paths = []
    current = None
    section = None
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            if line.startswith("Startpoint: "):
                current = {"start": line.split()[1], "port": "(input port" in line, "points": [], "hold": 0.0,
                           "buffers": set(), "slack": None}
                section = "launch"
                continue
            if current is None:
                continue
            if line.startswith("Path Type:") and "min" not in line:
                raise Unreadable(f"{path} line {number}: not a hold path")
            if "data arrival time" in line:
                section = "capture"
                continue
            match = CLOCK_LINE.match(line)
            if match and section not in current:
                current[section] = float(match.group(1))
                continue
            match = PATH_LINE.match(line)
            if match and section == "launch":
                pin = match.group(3)
                current["points"].append((pin, match.group(4)))
                if HOLD.match(pin.rsplit("/", 1)[0]):
                    current["hold"] += float(match.group(1))
                    current["buffers"].add(pin.rsplit("/", 1)[0])
                continue
            match = SLACK_LINE.match(line)
            if match:
                if not current["points"]:
                    raise Unreadable(f"{path} line {number}: a path without points")
                current["slack"] = float(match.group(1))
                paths.append(current)
                current = None
    if current is not None:
        raise Unreadable(f"{path} ends inside a path")
    if not paths:
        raise Unreadable(f"{path} holds no paths")
    return paths


def print_hold_paths(cells, views, margin):
    level = cells.level
    summary = defaultdict(dict)
    placed = {name for name, (kind, _) in level.classes.items() if kind == "hold buffers"}
    for view, path in views:
        seen = set()
        for entry in read_paths(path):
            if not entry["buffers"]:
                continue
            end_pin = entry["points"][-1][0]
            if entry["port"]:
                source = f"port {base_port(entry['start'])}"
            else:
                cell, pin = entry["points"][1][0].rsplit("/", 1)
                kind = level.classes.get(cell, (None, None))[0]
                if kind == "tiles":
                    source = f"tile pin {base_port(pin)}"
                elif kind == "memories":
                    source = f"memory {level.classes[cell][1]}"
                else:
                    source = "register"
            if "/" in end_pin:
                cell, pin = end_pin.rsplit("/", 1)
                sinks = [(level.netlist.masters.get(cell), cell, pin)]
            else:
                sinks = [(None, None, end_pin)]
            kind = path_class(source, sinks)
            if source == "register" and sinks[0][1] in level.clock_of and entry["start"] in level.clock_of:
                same = level.clock_of[entry["start"]][1] == level.clock_of[sinks[0][1]][1]
                kind += ", same clock gate" if same else ", different clock gates"
            unknown = entry["buffers"] - placed
            if unknown:
                raise Unreadable(f"{path}: hold buffers that the power table lacks, such as {sorted(unknown)[0]}")
            found = summary[kind].setdefault(view, {"ends": 0, "cells": set(), "worst": math.inf,
                                                    "without": math.inf, "short": 0, "within": 0, "beyond": 0,
                                                    "hold": 0.0, "skew": 0.0, "sum_without": 0.0})
            found["ends"] += 1
            found["cells"] |= entry["buffers"] - seen
            seen |= entry["buffers"]
            found["worst"] = min(found["worst"], entry["slack"])
            without = entry["slack"] - entry["hold"]
            found["without"] = min(found["without"], without)
            found["sum_without"] += without
            found["short" if without < 0 else "within" if without < margin else "beyond"] += 1
            found["hold"] += entry["hold"]
            found["skew"] += entry.get("capture", 0.0) - entry.get("launch", 0.0)
        summary["(on no path reported)"][view] = {"ends": 0, "cells": placed - seen, "worst": math.nan,
                                                  "without": math.nan, "short": 0, "within": 0, "beyond": 0,
                                                  "hold": 0.0, "skew": 0.0, "sum_without": 0.0}
    print(heading("Hold paths through hold buffers, by class and view"))
    print("Skew is the capture clock's latency less the launch clock's (for a port, its reference register's), "
          "both as the hold check takes them. Without is the slack less the delay of the hold buffers on the path. "
          "The ends count as short where that is under 0, within where it is under the margin of "
          f"{margin:g} ps, and beyond otherwise. Only the "
          "worst path of each end counts, where it passes a hold buffer, and each hold buffer counts once, with the "
          "first such path.\n")
    rows = []
    for kind in sorted(summary):
        for view, _ in views:
            found = summary[kind].get(view)
            if found:
                mean = f"{found['hold'] / found['ends']:.1f}" if found["ends"] else ""
                skew = f"{found['skew'] / found['ends']:.1f}" if found["ends"] else ""
                mean_without = f"{found['sum_without'] / found['ends']:.1f}" if found["ends"] else ""
                worst = "" if math.isnan(found["worst"]) else f"{found['worst']:.1f}"
                without = "" if math.isnan(found["without"]) else f"{found['without']:.1f}"
                power = sum(level.rows[name][1][3] for name in found["cells"])
                rows.append([kind, view, count(found["ends"]), count(len(found["cells"])), mw(power), skew, mean, worst,
                             without, mean_without, count(found["short"]), count(found["within"]),
                             count(found["beyond"])])
    print(rst_table(["class", "view", "ends", "hold buffers", "mW", "mean skew", "mean hold delay", "worst slack",
                     "worst without", "mean without", "short", "within", "beyond"], rows))


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by class, unit and register group.")
    parser.add_argument("folders", nargs="+",
                        help="sign-off folder; with two, the first is before and the second after")
    parser.add_argument("--limit", type=int, default=1000, help="rows of the long tables")
    parser.add_argument("--cells", action="store_true",
                        help="also the hold and repair cells by class, source and region (last folder)")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the blocks, for regions")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the flow's repair, in ps")
    parser.add_argument("--paths", action="append", default=[], metavar="VIEW=FILE",
                        help="hold paths of the last folder from the timer, by view")
    arguments = parser.parse_args()
    if len(arguments.folders) > 2:
        parser.error("one or two folders")

    try:
        levels = [Level(folder) for folder in arguments.folders]
        views = []
        for entry in arguments.paths:
            if "=" not in entry:
                raise Unreadable(f"--paths {entry}: VIEW=FILE expected")
            views.append(tuple(entry.split("=", 1)))

        print_figures(levels)
        print_classes(levels)
        print_details(levels, "synthesized logic", "Synthesized logic by unit (mW)", arguments.limit)
        print_details(levels, "clock tree buffers", "Clock tree buffers by kind (mW)", arguments.limit)
        print_details(levels, "memories", "Memories (mW)", arguments.limit)
        print_details(levels, "repair buffers", "Repair buffers by kind (mW)", arguments.limit)
        print_gates(levels)
        print_registers(levels, arguments.limit)
        if arguments.cells or views:
            cells = Cells(levels[-1], arguments.lef)
            if arguments.cells:
                cells.print_hold()
                cells.print_repair(arguments.limit)
            if views:
                print_hold_paths(cells, views, arguments.margin)
    except Unreadable as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
