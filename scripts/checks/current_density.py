#!/usr/bin/env python3
"""Current density of every VDD and VSS wire and via against the technology LEF."""

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

from checklib import finish, main_of, run_logged, table

NETS = ("VDD", "VSS")
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
BUCKET = 10.0
SLACK = 0.005


def read_lef(path):
    """Layers in stack order, each with its type and DC limit (mA per um, or per cut)."""
    layers, current = [], None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                current = {"name": words[1], "type": None, "limit": None}
            elif current and words[0] == "END" and words[1:] == [current["name"]]:
                layers.append(current)
                current = None
            elif current and words[0] == "TYPE":
                current["type"] = words[1].rstrip(";")
            elif current and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
                current["limit"] = float(words[2])
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


def read_shapes(path):
    wires, pins, vias = defaultdict(list), defaultdict(list), defaultdict(list)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("wire", "pin") and len(fields) == 7:
                box = tuple(map(float, fields[3:]))
                for key in buckets(fields[1], fields[2], box):
                    (wires if fields[0] == "wire" else pins)[key].append(box)
            elif fields[0] == "via" and len(fields) == 8:
                box = tuple(map(float, fields[4:]))
                for key in buckets(fields[1], fields[2], box):
                    vias[key].append((int(fields[3]), box))
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return wires, pins, vias


def buckets(net, layer, box):
    for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            yield net, layer, column, row


def inside(point, box):
    return box[0] - SLACK <= point[0] <= box[2] + SLACK and box[1] - SLACK <= point[1] <= box[3] + SLACK


def near(index, net, layer, point):
    return index.get((net, layer, int(point[0] // BUCKET), int(point[1] // BUCKET)), [])


def wire_width(wires, net, layer, start, end):
    """Width across the current of the widest wire that holds the whole segment."""
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    across = 3 if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else 2
    holding = [box for box in near(wires, net, layer, middle) if inside(start, box) and inside(end, box)]
    return max((box[across] - box[across - 2] for box in holding), default=None)


def on_pin(pins, net, layer, start, end):
    return any(inside(point, box) for point in (start, end) for box in near(pins, net, layer, point))


def via_cuts(vias, net, layer, start, end):
    """Cuts of the via nearest the two nodes. The analysis puts its nodes on a grid of its
    own, so a via's nodes can lie some microns off the via."""
    found = []
    for point in (start, end):
        for column in (-1, 0, 1):
            for row in (-1, 0, 1):
                for cuts, box in near(vias, net, layer, (point[0] + column * BUCKET, point[1] + row * BUCKET)):
                    found.append((gap(start, box) + gap(end, box), cuts))
    found = [entry for entry in found if entry[0] <= 2 * BUCKET]
    return min(found)[1] if found else None


def gap(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    layers = read_lef(options.lef)
    by_name = {layer["name"]: layer for layer in layers}
    position = {layer["name"]: index for index, layer in enumerate(layers)}
    for path in [options.odb] + [f"{options.ir}/{net}.current.csv" for net in NETS]:
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")

    # Shapes from the database
    shapes = f"{options.out}/current_density.shapes.tsv"
    log = f"{options.out}/current_density.shapes.log"
    os.environ.update(CHECK_ODB=options.odb, CHECK_SHAPES=shapes)
    run_logged([["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/checks/supply_shapes.tcl"]],
               log, options.timeout)
    wires, pins, vias = read_shapes(shapes)

    worst = {}
    over = []
    in_cells = 0
    for net in NETS:
        path = f"{options.ir}/{net}.current.csv"
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, [])
            if any(column not in header for column in COLUMNS):
                sys.exit(f"{path}: unknown columns {header}")
            where = [header.index(column) for column in COLUMNS]
            for number, row in enumerate(reader, 2):
                try:
                    low, x0, y0, high, x1, y1, amperes = (row[index] for index in where)
                    start, end, milliamps = (float(x0), float(y0)), (float(x1), float(y1)), 1e3 * abs(float(amperes))
                except (ValueError, IndexError):
                    sys.exit(f"{path}:{number}: cannot read {row}")
                if low == high:
                    kind, layer = "wire", low
                    size = wire_width(wires, net, layer, start, end)
                    if not size and on_pin(pins, net, layer, start, end):
                        in_cells += 1
                        continue
                else:
                    if low not in position or high not in position or abs(position[low] - position[high]) != 2:
                        sys.exit(f"{path}:{number}: {low} and {high} are not neighbours in the LEF")
                    kind, layer = "via", layers[(position[low] + position[high]) // 2]["name"]
                    size = via_cuts(vias, net, layer, start, end)
                if not size:
                    sys.exit(f"{path}:{number}: no {kind} of {net} on {layer} at {start} to {end} in the database")
                limit = by_name[layer]["limit"]
                if limit is None:
                    sys.exit(f"{options.lef}: {layer} has no DCCURRENTDENSITY")
                density = milliamps / size
                count, highest, point = worst.get((net, layer, kind), (0, -1.0, None))
                if density > highest:
                    highest, point = density, start
                worst[(net, layer, kind)] = (count + 1, highest, point)
                if density > limit:
                    over.append((net, layer, f"{density:.3f}", f"{limit:g}", f"({start[0]:g}, {start[1]:g})"))

    if not worst:
        sys.exit("the current files hold no segment")
    rows = []
    for (net, layer, kind), (count, highest, point) in sorted(worst.items(), key=lambda item: (item[0][0], position[item[0][1]])):
        limit = by_name[layer]["limit"]
        rows.append((net, layer, count, f"{highest:.4f}", f"{limit:g} mA/{'um' if kind == 'wire' else 'cut'}",
                     f"{100 * highest / limit:.1f}%", "MISS" if highest > limit else "ok", f"({point[0]:g}, {point[1]:g})"))
    lines = ["Current density of VDD and VSS against DCCURRENTDENSITY AVERAGE of the technology LEF",
             "Wires count mA per um of width across the current, vias mA per cut.",
             f"Segments inside the cells' own supply pins, left to the cell library: {in_cells}", ""]
    lines += table(("Net", "Layer", "Segments", "Worst", "Limit", "Use", "Status", "Worst at (um)"), rows)
    if over:
        lines += ["", f"Segments over the limit (first 40 of {len(over)})", ""]
        lines += table(("Net", "Layer", "Density", "Limit", "At (um)"), sorted(over, key=lambda row: -float(row[2]))[:40])
    return finish("current_density", options.out, lines, len(over))


if __name__ == "__main__":
    main_of("current_density", main)
