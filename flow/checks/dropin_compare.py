#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 25
ORDER_TITLE = re.compile(r"# pin order of \S+, written by flow/pin_order\.py; "
                         r"track counts from the first track of the layer in \S+")
ORDER_HEADER = "side,position,pin,layer,track,x_um,y_um"


class Unreadable(Exception):
    pass


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for word in re.findall(r'"[^"]*"|#.*|;|[^\s;"#]+|\S', line):
                if word.startswith("#"):
                    break
                yield word, number


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.ahead = None
        self.line = 0

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, (None, self.line))
        return self.ahead[0]

    def take(self):
        word = self.peek()
        self.line = self.ahead[1]
        self.ahead = None
        if word is None:
            self.fail("the file ends inside a statement")
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def expect(self, *words):
        for word in words:
            found = self.take()
            if found != word:
                self.fail(f"{word} expected, {found} found")

    def fail(self, text):
        raise Unreadable(f"{self.path} line {self.line}: {text}")


def canonical(word):
    try:
        return format(Decimal(word).normalize(), "f")
    except InvalidOperation:
        return word


def coordinates(reader, words, units, count):
    if len(words) != count:
        reader.fail(f"{count} coordinates expected, {len(words)} found")
    values = []
    for word in words:
        try:
            value = Decimal(word) * units
        except InvalidOperation:
            reader.fail(f"{word} is not a number")
        if value != value.to_integral_value():
            reader.fail(f"{word} is off the database grid of 1/{units} um")
        values.append(Decimal(word).normalize())
    return tuple(values)


def geometry(reader, units, closing):
    # a port or the obstructions: shapes as (layer, kind, coordinates in um)
    shapes = []
    layer = None
    while True:
        word = reader.take()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = reader.statement()
            if not words:
                reader.fail("LAYER without a name")
            layer = " ".join(words)
        elif word in ("RECT", "POLYGON"):
            words = reader.statement()
            masked = layer
            if len(words) > 1 and words[0] == "MASK":
                masked, words = f"{layer} MASK {words[1]}", words[2:]
            if layer is None:
                reader.fail(f"{word} before any LAYER")
            if word == "RECT":
                x0, y0, x1, y1 = coordinates(reader, words, units, 4)
                shape = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            else:
                if len(words) < 6 or len(words) % 2:
                    reader.fail("a POLYGON needs at least three points")
                shape = coordinates(reader, words, units, len(words))
            shapes.append((masked, word) + shape)
        elif word == "CLASS" and closing == "PORT":
            shapes.append(("CLASS", " ".join(reader.statement())))
        else:
            reader.fail(f"{word} is not read inside {closing}")


def pin(reader, name, units):
    properties = {}
    ports = []
    while True:
        word = reader.take()
        if word == "END":
            reader.expect(name)
            return {"properties": properties, "ports": sorted(tuple(sorted(port)) for port in ports)}
        if word == "PORT":
            ports.append(geometry(reader, units, "PORT"))
        elif word in ("DIRECTION", "USE", "SHAPE"):
            properties[word] = " ".join(reader.statement())
        else:
            reader.fail(f"{word} is not read inside PIN {name}")


def macro(reader, name, units):
    view = {"name": name, "properties": {}, "pins": {}, "obstructions": []}
    while True:
        word = reader.take()
        if word == "END":
            reader.expect(name)
            return view
        if word == "PIN":
            pin_name = reader.take()
            if pin_name in view["pins"]:
                reader.fail(f"PIN {pin_name} appears twice")
            view["pins"][pin_name] = pin(reader, pin_name, units)
        elif word == "OBS":
            view["obstructions"] += geometry(reader, units, "OBS")
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            view["properties"][word] = " ".join(canonical(part) for part in reader.statement())
        else:
            reader.fail(f"{word} is not read inside MACRO {name}")


def read_lef(path):
    reader = Reader(path)
    header = {}
    units = None
    macros = []
    while True:
        word = reader.peek()
        if word is None:
            reader.fail("END LIBRARY is missing")
        reader.take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            header[word] = " ".join(reader.statement())
        elif word == "UNITS":
            while reader.peek() != "END":
                words = reader.statement()
                header["UNITS " + " ".join(words[:-1])] = canonical(words[-1]) if words else ""
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    units = int(words[2])
            reader.expect("END", "UNITS")
        elif word == "MACRO":
            if units is None:
                reader.fail("no UNITS DATABASE MICRONS before the MACRO")
            macros.append(macro(reader, reader.take(), units))
        elif word == "END":
            reader.expect("LIBRARY")
            if reader.peek() is not None:
                reader.fail("statements after END LIBRARY")
            break
        else:
            reader.fail(f"{word} is not read at the top of the file")
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, one expected")
    if "SIZE" not in macros[0]["properties"]:
        raise Unreadable(f"{path} has no SIZE")
    return header, macros[0]


def describe(shape):
    layer, kind, *values = shape
    if layer == "CLASS":
        return f"port CLASS {kind}"
    return f"{layer} {kind} " + " ".join(format(value, "f") for value in values)


def compare_pins(release, grade):
    differences = []
    for name in sorted(set(release) | set(grade)):
        if name not in grade:
            differences.append(("pin", f"pin {name} is missing from the grade"))
            continue
        if name not in release:
            differences.append(("pin", f"pin {name} is not in the release"))
            continue
        old, new = release[name], grade[name]
        kind = "supply" if old["properties"].get("USE") in ("POWER", "GROUND") else "pin"
        for key in sorted(set(old["properties"]) | set(new["properties"])):
            before, after = old["properties"].get(key, "none"), new["properties"].get(key, "none")
            if before != after:
                differences.append((kind, f"pin {name}: {key} {before} in the release, {after} in the grade"))
        if old["ports"] == new["ports"]:
            continue
        old_shapes = Counter(shape for port in old["ports"] for shape in port)
        new_shapes = Counter(shape for port in new["ports"] for shape in port)
        for shape in sorted((old_shapes - new_shapes).elements()):
            differences.append((kind, f"pin {name}: {describe(shape)} is missing from the grade"))
        for shape in sorted((new_shapes - old_shapes).elements()):
            differences.append((kind, f"pin {name}: {describe(shape)} is not in the release"))
        if old_shapes == new_shapes:
            differences.append((kind, f"pin {name}: the same shapes in {len(old['ports'])} ports in the "
                                      f"release and {len(new['ports'])} in the grade"))
    return differences


def read_order(path):
    with open(path) as order:
        lines = order.read().splitlines()
    if len(lines) < 3 or not ORDER_TITLE.fullmatch(lines[0]) or lines[1] != ORDER_HEADER:
        raise Unreadable(f"{path} does not start with the title and header lines of flow/pin_order.py")
    for number, line in enumerate(lines[2:], 3):
        if len(line.split(",")) != 7:
            raise Unreadable(f"{path} line {number}: seven fields expected")
    return lines[2:]


def compare_orders(release, grade):
    # the title line names the files that the order was written from, so only the rows are compared
    differences = []
    for index in range(max(len(release), len(grade))):
        old = release[index] if index < len(release) else "none"
        new = grade[index] if index < len(grade) else "none"
        if old != new:
            differences.append(("order", f"pin order row {index + 1}: {old} in the release, {new} in the grade"))
    return differences


def compare_bands(release_lef, grade_lef):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lef_compare.py")
    run = subprocess.run([sys.executable, script, release_lef, grade_lef], capture_output=True, text=True)
    lines = run.stdout.splitlines()
    verdict = lines[-1] if lines else ""
    if run.returncode == 0 and verdict.startswith("lef_compare: PASS"):
        bands = re.search(r"^free M7 bands: (\d+) and \1$", run.stdout, re.M)
        if not bands:
            raise Unreadable("lef_compare.py passed without a count of the free M7 bands")
        return [], int(bands.group(1))
    if run.returncode == 1 and verdict.startswith("lef_compare: FAIL"):
        moved = [line.strip() for line in lines if line.rstrip().endswith("MOVED")]
        return [("bands", f"M7 {line}") for line in moved] or [("bands", verdict)], 0
    message = (run.stderr.strip().splitlines() or [verdict])[-1]
    raise Unreadable(f"lef_compare.py gave no verdict (exit {run.returncode}): {message}")


def main():
    if len(sys.argv) != 5:
        print("dropin: FAIL, cannot run: usage dropin_compare.py RELEASE.lef GRADE.lef RELEASE_ORDER.csv GRADE_ORDER.csv")
        return 2
    release_lef, grade_lef, release_csv, grade_csv = sys.argv[1:]
    print(f"dropin: release {release_lef} and {release_csv}, grade {grade_lef} and {grade_csv}")

    try:
        release_header, release = read_lef(release_lef)
        grade_header, grade = read_lef(grade_lef)
        release_order, grade_order = read_order(release_csv), read_order(grade_csv)
        band_differences, bands = compare_bands(release_lef, grade_lef)
    except (OSError, Unreadable) as error:
        print(f"dropin: FAIL, cannot run: {error}")
        return 2

    # header, units and the macro's own statements
    differences = []
    for key in sorted(set(release_header) | set(grade_header)):
        before, after = release_header.get(key, "none"), grade_header.get(key, "none")
        if before != after:
            differences.append(("macro", f"{key}: {before} in the release, {after} in the grade"))
    if release["name"] != grade["name"]:
        differences.append(("macro", f"MACRO {release['name']} in the release, {grade['name']} in the grade"))
    for key in sorted(set(release["properties"]) | set(grade["properties"])):
        before, after = release["properties"].get(key, "none"), grade["properties"].get(key, "none")
        if before != after:
            differences.append(("macro", f"{key} {before} in the release, {after} in the grade"))

    # obstructions are left out apart from the free M7 bands that lef_compare.py judges, because they
    # follow the inside of the block, which the grade places and routes anew, and release 1.2 covers the
    # whole outline on every other layer
    differences += compare_pins(release["pins"], grade["pins"])
    differences += compare_orders(release_order, grade_order)
    differences += band_differences

    for _, text in differences[:SHOWN]:
        print(f"  {text}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")

    supplies = {name: sum(len(port) for port in release["pins"][name]["ports"])
                for name, view in release["pins"].items() if view["properties"].get("USE") in ("POWER", "GROUND")}
    if differences:
        kinds = Counter(kind for kind, _ in differences)
        labels = {"macro": "in the header and macro", "pin": "in signal pins", "supply": "in supply pins",
                  "order": "in the pin order", "bands": "in the M7 bands"}
        parts = ", ".join(f"{count} {labels[kind]}" for kind, count in sorted(kinds.items()))
        named = sorted({re.match(r"pin (\S+?):? ", text).group(1) for kind, text in differences
                        if kind in ("pin", "supply") and re.match(r"pin (\S+?):? ", text)})
        print(f"dropin: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''} ({parts})"
              + (f", pins {' '.join(named[:8])}{' ...' if len(named) > 8 else ''}" if named else ""))
        return 1
    width, _, height = release["properties"]["SIZE"].split()
    print(f"dropin: PASS, the same size ({width} x {height} um), {len(release['pins']) - len(supplies)} signal pins, "
          + " and ".join(f"{count} {name} shapes" for name, count in sorted(supplies.items()))
          + f", {len(release_order)} pin order rows and {bands} free M7 bands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
