#!/usr/bin/env python3
"""Splice the wires of the changed nets from the routing session into the patched DEF."""
import argparse
import re
import sys


def net_entries(lines):
    """Return the NETS section's bounds and its entries as name -> (first, last) line indices."""
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        raise ValueError("no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise ValueError(f"line {index + 1}: unexpected text in NETS: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise ValueError(f"net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index)
        index += 1
    return start, end, entries


def connections(entry):
    """The pins of a net entry, ahead of its wiring."""
    text = " ".join(entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("out")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.changed) if line.strip()]
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    _, _, patched_nets = net_entries(patched)
    _, _, routed_nets = net_entries(routed)

    def escaped(name):
        return re.sub(r"([\[\]/])", r"\\\1", name)

    replacements = {}
    faults = []
    for name in names:
        key = name if name in patched_nets else escaped(name)
        if key not in patched_nets or key not in routed_nets:
            faults.append(f"{name}: missing from the {'patched' if key not in patched_nets else 'routed'} DEF")
            continue
        first, last = patched_nets[key]
        old = patched[first:last + 1]
        new = routed[routed_nets[key][0]:routed_nets[key][1] + 1]
        if connections(old) != connections(new):
            faults.append(f"{name}: its pins differ between the patched and the routed DEF")
        if not any("ROUTED" in line for line in new):
            faults.append(f"{name}: no wires in the routed DEF")
        replacements[first] = (last, new)
    if faults:
        sys.exit("splice: " + "; ".join(faults))

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new = replacements[index]
            out.extend(new)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"splice: wires of {len(replacements)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
