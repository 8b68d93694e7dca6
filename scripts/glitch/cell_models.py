#!/usr/bin/env python3
"""Run-time copy of the kit's standard-cell models for gate simulation with SDF in Icarus."""

import argparse
import re
import sys

PATH = re.compile(r"\(\s*(?:posedge|negedge)?\s*(\w+)\s*[*=]>\s*\(?\s*(\w+)")
SETUPHOLD = re.compile(r"^\s*\$setuphold\s*\((.*)\);")


def rewrite(module, delay_ns):
    """One module: a single plain path per input and output, and delayed data of the
    setup and hold checks."""
    block = re.search(r"\n([ \t]*)specify\n(.*?)\n[ \t]*endspecify", module, re.S)
    if not block:
        return module, 0
    indent = block.group(1)
    pairs = []
    checks = []
    for line in block.group(2).splitlines():
        text = line.strip()
        if text.startswith("$"):
            checks.append(text)
            continue
        match = PATH.search(text)
        if match and (match.group(1), match.group(2)) not in pairs:
            pairs.append((match.group(1), match.group(2)))

    # Icarus makes the delayed signals of a check plain copies, so a data input is delayed
    # here instead, by more than any negative hold limit of the cell.
    data = []
    for number, text in enumerate(checks):
        match = SETUPHOLD.match(text)
        if not match:
            continue
        arguments = [argument.strip() for argument in match.group(1).split(",")]
        if len(arguments) >= 9 and arguments[8]:
            name = arguments[8]
            if name not in data:
                data.append(name)
            arguments[8] = name.replace("delayed_", "checked_")
            checks[number] = f"$setuphold ({', '.join(arguments)});"

    lines = [f"{indent}specify"]
    lines += [f"{indent}\t({source} => {sink}) = (0.0, 0.0);" for source, sink in pairs]
    lines += [f"{indent}\t{check}" for check in checks]
    lines.append(f"{indent}endspecify")
    body = module[:block.start()] + "\n"
    if data:
        checked = ", ".join(name.replace("delayed_", "checked_") for name in data)
        body += f"{indent}wire {checked};\n"
        body += "".join(f"{indent}buf #({delay_ns}) ({name}, {name.replace('delayed_', 'checked_')});\n" for name in data)
    body += "\n".join(lines) + module[block.end():]
    return body, len(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the kit's sg13g2_stdcell.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--data-delay-ns", type=float, required=True)
    args = parser.parse_args()
    text = open(args.models).read().replace("\r\n", "\n")

    # Delays in picoseconds rather than the kit's steps of 10 ps
    text, scales = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text)
    parts = re.split(r"(?=^module )", text, flags=re.M)
    modules = 0
    delayed = 0
    out = []
    for part in parts:
        if part.startswith("module "):
            part, count = rewrite(part, args.data_delay_ns)
            modules += 1
            delayed += count
        out.append(part)
    if not modules or not scales:
        sys.exit(f"{args.models}: no modules or no timescale to change")
    open(args.out, "w").write("".join(out))
    print(f"{args.out}: {modules} modules, {delayed} data inputs delayed by {args.data_delay_ns} ns")


if __name__ == "__main__":
    main()
