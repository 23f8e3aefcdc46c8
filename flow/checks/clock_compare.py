#!/usr/bin/env python3
"""Memory clock leads and skew of two flat timing logs, which a metal-only change must keep."""
import argparse
import re
import sys

LEAD = re.compile(r"^flat_timing: SS memory clock (\S+)\s+(-?[\d.]+) ps,\s+(-?[\d.]+) ps before the flop mean")
SKEW = re.compile(r"^flat_timing: clk skew (-?[\d.]+) ps over (\d+) sinks")


def read(path):
    leads = {}
    skew = None
    for line in open(path):
        if match := LEAD.match(line):
            leads[match.group(1)] = float(match.group(3))
        elif match := SKEW.match(line):
            skew = float(match.group(1))
    if not leads or skew is None:
        sys.exit(f"clock_compare: FAIL, {path} has no memory leads or no skew line")
    return leads, skew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()

    leads_before, skew_before = read(args.before)
    leads_after, skew_after = read(args.after)
    faults = []
    if sorted(leads_before) != sorted(leads_after):
        faults.append("the memory clock pins differ")
    worst = 0.0
    for name in sorted(set(leads_before) & set(leads_after)):
        change = leads_after[name] - leads_before[name]
        worst = max(worst, abs(change))
        if abs(change) > args.tolerance:
            faults.append(f"{name} lead {leads_before[name]:.1f} -> {leads_after[name]:.1f} ps")
    skew_change = skew_after - skew_before
    if abs(skew_change) > args.tolerance:
        faults.append(f"skew {skew_before:.1f} -> {skew_after:.1f} ps")
    print(f"clock_compare: {len(leads_after)} memory leads, largest change {worst:.1f} ps; "
          f"skew {skew_before:.1f} -> {skew_after:.1f} ps (tolerance {args.tolerance:.1f} ps)")
    if faults:
        print("clock_compare: FAIL, " + "; ".join(faults))
        sys.exit(1)
    print("clock_compare: PASS")


if __name__ == "__main__":
    main()
