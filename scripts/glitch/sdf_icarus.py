#!/usr/bin/env python3
"""SDF of OpenSTA rewritten into the subset that Icarus Verilog annotates in useful time."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                sys.exit("unbalanced parentheses in the SDF")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        sys.exit("unbalanced parentheses in the SDF")
    return stack[0][0]


def triple(value):
    """A delay value (list of one token 'a:b:c' or empty) as three floats, or None."""
    if not value:
        return None
    parts = value[0].split(":")
    if len(parts) == 1:
        parts = parts * 3
    numbers = [float(part) if part else None for part in parts]
    known = [number for number in numbers if number is not None]
    if not known:
        return None
    return [number if number is not None else max(known) for number in numbers]


def text_of(values):
    return "()" if values is None else "(" + ":".join(f"{number:.4f}" for number in values) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True, help="SDF written by OpenSTA")
    parser.add_argument("--out", required=True)
    parser.add_argument("--data-delay-ns", type=float, required=True,
                        help="delay of the data inputs in the run-time cell models")
    args = parser.parse_args()
    tree = parse(open(args.sdf).read())
    if not tree or tree[0] != "DELAYFILE":
        sys.exit(f"{args.sdf} is no DELAYFILE")

    header = [item for item in tree[1:] if isinstance(item, list) and item[0] in
              ("SDFVERSION", "DESIGN", "DIVIDER", "TIMESCALE")]
    cells = [item for item in tree[1:] if isinstance(item, list) and item[0] == "CELL"]

    # Wire delays by load pin, from the top cell
    wires = {}
    for cell in cells:
        for delay in (item for item in cell if isinstance(item, list) and item[0] == "DELAY"):
            for absolute in delay[1:]:
                for entry in absolute[1:]:
                    if entry[0] == "INTERCONNECT":
                        rise, fall = triple(entry[3]), triple(entry[4] if len(entry) > 4 else entry[3])
                        rise = rise or fall
                        fall = fall or rise
                        wires[entry[2]] = [(a + b) / 2 for a, b in zip(rise, fall)]

    # Cell delays: one path per input and output. Icarus takes every conditional path of
    # the kit's models as unconditional, so a pair keeps its unconditional delay, or else
    # the largest of its conditional ones. The wire delay to the input is added to every
    # path from it, since Icarus looks up each wire's pins by name, one at a time.
    counts = collections.Counter()
    folded_pins = set()
    worst_hold = [0.0, ""]
    lines = ["(DELAYFILE"] + [" (" + " ".join(str(token) for token in item) + ")" for item in header]
    for cell in cells:
        celltype = next(item[1] for item in cell if isinstance(item, list) and item[0] == "CELLTYPE")
        instance = next((item[1] if len(item) > 1 else "") for item in cell
                        if isinstance(item, list) and item[0] == "INSTANCE")
        if not instance:
            continue
        paths = collections.OrderedDict()
        for delay in (item for item in cell if isinstance(item, list) and item[0] == "DELAY"):
            for absolute in delay[1:]:
                for entry in absolute[1:]:
                    conditional = entry[0] == "COND"
                    if conditional:
                        entry = entry[-1]
                        counts["conditional paths merged"] += 1
                    if entry[0] != "IOPATH":
                        counts[f"{entry[0]} dropped"] += 1
                        continue
                    source, sink = entry[1], entry[2]
                    # Icarus takes no bit select here, and the macros' paths are to whole buses.
                    sink = re.sub(r"\[\d+\]$", "", sink)
                    pin = source[-1] if isinstance(source, list) else source
                    key = (tuple(source) if isinstance(source, list) else source, sink)
                    values = [triple(entry[3]), triple(entry[4] if len(entry) > 4 else entry[3])]
                    slot = paths.setdefault(key, {"pin": pin, "plain": None, "worst": [None, None]})
                    if not conditional:
                        plain = slot["plain"]
                        slot["plain"] = values if plain is None else [
                            None if a is None else b if b is None else [max(x, y) for x, y in zip(a, b)]
                            for a, b in zip(values, plain)]
                    for edge in (0, 1):
                        if values[edge] is None:
                            continue
                        worst = slot["worst"][edge]
                        slot["worst"][edge] = values[edge] if worst is None else [max(a, b) for a, b in zip(worst, values[edge])]
        # Negative hold limits, which the cell models' data delay must cover
        for check in (item for item in cell if isinstance(item, list) and item[0] == "TIMINGCHECK"):
            for entry in check[1:]:
                if entry[0] == "HOLD" and celltype.startswith('"sg13g2'):
                    limit = triple(entry[-1])
                    if limit and -limit[1] > worst_hold[0]:
                        worst_hold[:] = [-limit[1], f"{instance} ({celltype.strip(chr(34))})"]
        if not paths:
            continue
        lines += [" (CELL", f"  (CELLTYPE {celltype})", f"  (INSTANCE {instance})", "  (DELAY", "   (ABSOLUTE"]
        for (source, sink), slot in paths.items():
            values = slot["plain"] or slot["worst"]
            wire = wires.get(f"{instance}/{slot['pin']}")
            if wire is not None:
                values = [None if value is None else [a + b for a, b in zip(value, wire)] for value in values]
                folded_pins.add(f"{instance}/{slot['pin']}")
            name = f"({' '.join(source)})" if isinstance(source, tuple) else source
            lines.append(f"    (IOPATH {name} {sink} {text_of(values[0])} {text_of(values[1])})")
            counts["paths written"] += 1
        lines += ["   )", "  )", " )"]
        counts["cells"] += 1
    lines.append(")")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Wires to pins without a path out, such as register data inputs, keep no delay.
    dropped = {pin: wire for pin, wire in wires.items() if pin not in folded_pins}
    counts["wires folded into cell paths"] = len(wires) - len(dropped)
    counts["wires without a path from their load pin"] = len(dropped)
    worst = max(dropped.items(), key=lambda item: item[1][1], default=None)
    for name, count in counts.items():
        print(f"{name}: {count}")
    if worst:
        print(f"largest wire delay left out: {worst[1][1]:.4f} ns to {worst[0]}")
    print(f"most negative hold limit: -{worst_hold[0]:.4f} ns at {worst_hold[1]}, "
          f"against a data delay of {args.data_delay_ns} ns in the cell models")
    if worst_hold[0] >= args.data_delay_ns:
        sys.exit("the cell models' data delay does not cover every negative hold limit")


if __name__ == "__main__":
    main()
