#!/usr/bin/env python3
"""Unit power of several breakdowns side by side (power_breakdown.py outputs), with each unit's clock share."""

import argparse
import re
import sys
from pathlib import Path

UNIT_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
BRANCH_ROW = re.compile(r"^(\S+(?: \(free\))?)\s+(\d+)\s+(-?[\d.]+)\s+(\d+)\s+")


def read_breakdown(path):
    """Units as {name: (flops, clock pin, data, comb, clock, sram, total)} and branches as {name: (cells, mW, sinks)}."""
    units, branches = {}, {}
    section = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("By unit"):
            section = "units"
            continue
        if line.startswith("Clock network by branch"):
            section = "branches"
            continue
        if not line.strip():
            if section == "branches" and branches:
                section = None
            continue
        if section == "units":
            match = UNIT_ROW.match(line)
            if match and match.group(1) not in ("unit", "sum"):
                units[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
        elif section == "branches":
            match = BRANCH_ROW.match(line)
            if match and match.group(1) != "branch":
                branches[match.group(1)] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
    if not units or not branches:
        raise SystemExit(f"{path}: no unit or branch table")
    return units, branches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("breakdowns", nargs="+", help="LABEL=FILE")
    parser.add_argument("--branches", nargs="*", default=[], help="branches to list with their power per sink")
    args = parser.parse_args()

    labels, tables = [], []
    for item in args.breakdowns:
        label, _, path = item.partition("=")
        labels.append(label)
        tables.append(read_breakdown(path))

    names = sorted(set().union(*(units for units, _ in tables)), key=lambda name: -tables[-1][0].get(name, (0,) * 7)[6])
    width = max(len(label) for label in labels) + 2
    print("Unit power in mW: total, and in brackets the unit's share of its clock branches")
    print(f"{'unit':24}" + "".join(f"{label:>{width + 8}}" for label in labels))
    for name in names:
        cells = []
        for units, _ in tables:
            row = units.get(name)
            cells.append(f"{row[6]:6.2f} ({row[4]:4.2f})" if row else "-")
        print(f"{name:24}" + "".join(f"{cell:>{width + 8}}" for cell in cells))
    if args.branches:
        print()
        print("Clock branches: cells, mW and µW per sink")
        for branch in args.branches:
            cells = []
            for _, branches in tables:
                row = branches.get(branch)
                cells.append(f"{row[0]} {row[1]:.2f} {1000 * row[1] / row[2]:.1f}" if row else "-")
            print(f"{branch:36}" + "".join(f"{cell:>{width + 10}}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
