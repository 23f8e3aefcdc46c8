#!/usr/bin/env python3
import argparse
import re
import sys
from itertools import groupby

CLOCKS = {"clk", "ring_clk"}
EDGES = {"rise", "fall"}
VALUE = re.compile(r"[0-9a-fA-FxXzZ]+")
REVISION = re.compile(r"localparam\s+logic\s*\[15:0\]\s*REVISION\s*=\s*16'h([0-9a-fA-F_]+)\s*;")
REVISION_ADDRESS = re.compile(r"localparam\s+logic\s*\[3:0\]\s*TOP_REVISION\s*=\s*4'h([0-9a-fA-F])\s*;")
SHOWN = 10


class Unreadable(Exception):
    pass


def package_revision(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    value = REVISION.findall(text)
    address = REVISION_ADDRESS.findall(text)
    if len(value) != 1 or len(address) != 1:
        raise Unreadable(f"{path} does not hold exactly one REVISION and one TOP_REVISION")
    return int(value[0].replace("_", ""), 16), int(address[0], 16)


def samples(path):
    try:
        trace = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with trace:
        columns = trace.readline().split()
        if columns[:3] != ["time", "clock", "edge"] or len(columns) < 4:
            raise Unreadable(f"{path} line 1 is not a column list")
        yield columns
        last = -1
        for number, line in enumerate(trace, start=2):
            fields = line.split()
            if len(fields) != len(columns) or not fields[0].isdigit() or fields[1] not in CLOCKS \
               or fields[2] not in EDGES or not all(VALUE.fullmatch(value) for value in fields[3:]):
                raise Unreadable(f"{path} line {number} cannot be parsed: {line.strip()}")
            time = int(fields[0])
            if time < last:
                raise Unreadable(f"{path} line {number} goes back in time")
            last = time
            yield number, time, fields[1], fields[2], fields[3:]


def time_steps(lines):
    # lines of one time step come in the order in which the simulator ran the edges, so they are sorted
    for time, step in groupby(lines, key=lambda line: line[1]):
        yield time, sorted(step, key=lambda line: (line[2], line[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("copy")
    parser.add_argument("--packages", nargs=2, required=True, metavar=("REFERENCE_PKG", "COPY_PKG"),
                        help="gemm_pkg.sv of each copy, for its REVISION value and address")
    args = parser.parse_args()

    try:
        return compare(args)
    except Unreadable as error:
        print(f"trace compare: {error}")
        return 2


def compare(args):
    reference_revision, address = package_revision(args.packages[0])
    copy_revision, copy_address = package_revision(args.packages[1])
    if copy_address != address:
        print(f"trace compare: TOP_REVISION is 0x{address:x} in the reference and 0x{copy_address:x} in the copy")
        return 1

    reference = samples(args.reference)
    copy = samples(args.copy)
    columns = next(reference)
    if next(copy) != columns:
        print("trace compare: the copy's trace has other columns than the reference's")
        return 1
    ports = columns[3:]
    data = ports.index("ring_out_data") if "ring_out_data" in ports else None
    valid = ports.index("ring_out_valid") if "ring_out_valid" in ports else None
    if data is None or valid is None:
        raise Unreadable("the traces have no ring_out_data or ring_out_valid column")

    # the ring output of the previous and the present ring_clk cycle
    previous = None
    present = None

    lines = 0
    allowed = 0
    answers = 0
    differences = 0
    first = None
    reference_steps = time_steps(reference)
    copy_steps = time_steps(copy)
    while True:
        reference_step = next(reference_steps, None)
        copy_step = next(copy_steps, None)
        if reference_step is None or copy_step is None:
            if reference_step is not None or copy_step is not None:
                longer = "reference" if copy_step is None else "copy"
                print(f"trace compare: the {longer}'s trace goes on after line {lines + 1}")
                differences += 1
                first = first or f"the end of the {'copy' if longer == 'reference' else 'reference'}"
            break

        time, reference_lines = reference_step
        copy_time, copy_lines = copy_step
        edges = [line[2:4] for line in reference_lines]
        if copy_time != time or [line[2:4] for line in copy_lines] != edges:
            print(f"trace compare: edges differ at reference line {reference_lines[0][0]} ({time} ps) and "
                  f"copy line {copy_lines[0][0]} ({copy_time} ps)")
            differences += 1
            first = first or f"{min(time, copy_time)} ps in the edges"
            break

        for reference_line, copy_line in zip(reference_lines, copy_lines):
            if reference_line[2:4] == ("ring_clk", "rise"):
                previous = present
                present = (reference_line[4][valid], reference_line[4][data], copy_line[4][data])
                if revision_answer(previous, present, reference_revision, copy_revision, address):
                    answers += 1

        for reference_line, copy_line in zip(reference_lines, copy_lines):
            lines += 1
            differing = [index for index, value in enumerate(reference_line[4]) if copy_line[4][index] != value]
            if not differing:
                continue
            if differing == [data] and (reference_line[4][data], copy_line[4][data]) == present[1:] and \
               revision_answer(previous, present, reference_revision, copy_revision, address):
                allowed += 1
                continue
            differences += 1
            names = " ".join(ports[index] for index in differing)
            if first is None:
                first = f"{time} ps in {names}"
            if differences <= SHOWN:
                values = ", ".join(f"{ports[index]} {reference_line[4][index]} against {copy_line[4][index]}"
                                   for index in differing)
                print(f"trace compare: line {reference_line[0]}, {time} ps {reference_line[2]} "
                      f"{reference_line[3]}: {values}")

    if differences:
        print(f"trace compare: DIFFER in {differences} of {lines} lines, first at {first}")
        return 1
    print(f"trace compare: equal in {lines} lines but for the REVISION read data in {allowed} lines "
          f"({reference_revision:04x} against {copy_revision:04x}, REVISION answers: {answers})")
    return 0


def revision_answer(previous, present, reference_revision, copy_revision, address):
    # a response header of node 0 for the REVISION address in one ring_clk cycle, and its data flit with
    # each copy's REVISION in the next
    if previous is None or present is None or reference_revision == copy_revision:
        return False
    header_valid, header, copy_header = previous
    data_valid, reference_data, copy_data = present
    if header_valid != "1" or data_valid != "1" or header != copy_header:
        return False
    try:
        header = int(header, 16)
    except ValueError:
        return False
    return header >> 15 == 1 and (header >> 10) & 0xF == 0 and header & 0xF == address and \
        reference_data == f"{reference_revision:04x}" and copy_data == f"{copy_revision:04x}"


if __name__ == "__main__":
    sys.exit(main())
