#!/usr/bin/env python3
"""Copies a flat netlist with one xor2 or xnor2 gate in the cone of one flop swapped for the other."""

import argparse
import re
import sys
from collections import deque

# The kit's xor2 drives X and its xnor2 drives Y.
SWAP = {"xor2": ("xnor2", "X", "Y"), "xnor2": ("xor2", "Y", "X")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="flop of one product bit, as u_fold.sum_re_sq_s5[9]")
    parser.add_argument("--depth", type=int, default=6, help="gates from the flop to the swapped gate, at least")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    cells, driver = {}, {}
    for cell, instance, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cells[instance] = (cell, pins)
        for pin in ("X", "Y"):
            if pin in pins:
                driver[pins[pin]] = instance

    flop = next((instance for instance in cells if instance.startswith(f"\\{options.register}$")), None)
    if flop is None or "D" not in cells[flop][1]:
        sys.exit(f"{options.netlist}: no flop {options.register}")

    # Breadth first from D, in pin order, so the same netlist gives the same gate
    queue, seen = deque([(cells[flop][1]["D"], 1)]), set()
    while queue:
        net, depth = queue.popleft()
        instance = driver.get(net)
        if instance is None or instance in seen:
            continue
        seen.add(instance)
        cell, pins = cells[instance]
        kind = re.match(r"sg13g2_(\w+?)_\d+$", cell)
        if depth >= options.depth and kind and kind.group(1) in SWAP:
            other, output, other_output = SWAP[kind.group(1)]
            damaged = cell.replace(kind.group(1), other, 1)
            found = re.search(rf"\b{cell}\s+{re.escape(instance)}\s*\(.*?\);", text, re.S)
            statement = found.group(0).replace(cell, damaged, 1).replace(f".{output}(", f".{other_output}(", 1)
            text = text[:found.start()] + statement + text[found.end():]
            with open(options.out, "w") as stream:
                stream.write(text)
            print(f"{instance}: {cell} -> {damaged}, {depth} gates before {options.register}")
            return
        for pin, input_net in sorted(pins.items()):
            if pin not in ("X", "Y"):
                queue.append((input_net, depth + 1))
    sys.exit(f"no xor2 or xnor2 gate {options.depth} or more gates before {options.register}")


if __name__ == "__main__":
    main()
