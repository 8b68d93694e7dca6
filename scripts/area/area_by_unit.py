#!/usr/bin/env python3
"""Cell area of a database by unit and cell class, from the dump of
scripts/area/netlist_dump.tcl.

Registers, clock gates and ties belong to the unit in their name. Other logic belongs to
the units of the registers, macros and ports that it drives, shared equally where it
drives several. A scan flop counts as its plain twin under "flops" and the difference
under "scan"."""

import argparse
import collections
import re
import sys
from pathlib import Path

SUBUNIT_PARENTS = ("u_fft", "u_code_mult", "u_fold", "u_code_banks", "u_stream")
PLAIN_FLOP_AREA = 48.9888
CLASSES = ("flops", "scan", "clock gates", "ties", "xor/xnor", "muxes", "other logic",
           "inverters", "buffers", "delay cells", "clock tree", "spares", "antenna diodes")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|filltap|tap)")


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    parts = re.split(r"[\[$]", name.lstrip("\\"))[0].split(".")
    if parts[0] in SUBUNIT_PARENTS and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return None


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spares"
    if "antenna" in cell:
        return "antenna diodes"
    if re.search(r"^(clkbuf|clkload|cts_|clock_)", name):
        return "clock tree"
    if re.search(r"sdfrb|dfrb", cell):
        return "flops"
    if "lgcp" in cell:
        return "clock gates"
    if "tie" in cell:
        return "ties"
    if "dlygate" in cell:
        return "delay cells"
    if re.search(r"_x(n)?or", cell):
        return "xor/xnor"
    if "mux" in cell:
        return "muxes"
    if "_inv_" in cell:
        return "inverters"
    if "_buf_" in cell:
        return "buffers"
    return "other logic"


def read_dump(folder):
    cells, areas = {}, {}
    with open(folder / "instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, area = line.rstrip("\n").split("\t")[:3]
            if PHYSICAL.search(cell):
                continue
            cells[name] = cell
            areas[name] = float(area)
    fanout = collections.defaultdict(list)
    with open(folder / "nets.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[1] == "CLOCK":
                continue
            pins = [pin.rsplit(":", 2) for pin in fields[2].split()]
            drivers = [inst for inst, _, direction in pins if direction == "out"]
            loads = [inst for inst, _, direction in pins if direction == "in"]
            for driver in drivers:
                fanout[driver].extend(loads)
    return cells, areas, fanout


def owners(cells, fanout):
    """Units that each logic cell drives, through logic, up to registers and macros."""
    sequential = {name for name, cell in cells.items()
                  if re.search(r"sdfrb|dfrb|lgcp|RM_IHPSG13", cell) or name.startswith("spare_")}
    reach = {}
    for start in cells:
        if start in reach or start in sequential:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in reach:
                continue
            loads = [load for load in fanout.get(name, []) if load in cells]
            if done:
                found = set()
                for load in loads:
                    if load in sequential:
                        unit = unit_of(load)
                        if unit:
                            found.add(unit)
                    else:
                        found |= reach.get(load, set())
                reach[name] = found
                continue
            stack.append((name, True))
            for load in loads:
                if load not in sequential and load not in reach:
                    stack.append((load, False))
    return reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", type=Path, required=True)
    parser.add_argument("--units", action="store_true", help="table by unit and class")
    args = parser.parse_args()
    cells, areas, fanout = read_dump(args.dump)
    if not cells:
        sys.exit("no instances in the dump")
    reach = owners(cells, fanout)
    table = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    for name, cell in cells.items():
        if cell.startswith("RM_IHPSG13"):
            continue
        kind = cell_class(name, cell)
        area = areas[name]
        counts[kind] += 1
        if kind == "flops" and cell.startswith("sg13g2_sdfrb"):
            table[unit_of(name) or "top"]["scan"] += area - PLAIN_FLOP_AREA
            area = PLAIN_FLOP_AREA
        if kind in ("flops", "clock gates", "ties", "spares") or unit_of(name):
            units = [unit_of(name) or "top"]
        else:
            units = sorted(reach.get(name) or {"top"})
        for unit in units:
            table[unit][kind] += area / len(units)
    total = collections.Counter()
    for row in table.values():
        total.update(row)
    print(f"{'class':16s} {'cells':>7s} {'area um2':>10s}")
    for kind in CLASSES:
        if total[kind]:
            print(f"{kind:16s} {counts[kind]:7d} {total[kind]:10.0f}")
    print(f"{'total':16s} {sum(counts.values()):7d} {sum(total.values()):10.0f}")
    if args.units:
        shown = [kind for kind in CLASSES if total[kind]]
        print()
        print(f"{'unit':18s} {'total':>8s} " + " ".join(f"{kind[:9]:>9s}" for kind in shown))
        for unit, row in sorted(table.items(), key=lambda item: -sum(item[1].values())):
            print(f"{unit:18s} {sum(row.values()):8.0f} " + " ".join(f"{row[kind]:9.0f}" for kind in shown))


if __name__ == "__main__":
    main()
