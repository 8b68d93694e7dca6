#!/usr/bin/env python3
"""Toggle counts and time high of every net in a VCD window, written as a table and as a
power activity script for scripts/glitch/power.tcl."""

import argparse
import collections
import re
import sys
from pathlib import Path

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_window(path):
    window = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if value:
            window[key] = int(value)
    for key in ("start_ps", "end_ps", "cycles", "period_ps", "start_edge"):
        if key not in window:
            sys.exit(f"{path} has no {key}")
    return window


def read_header(vcd):
    """Variables of the dumped scope: code -> list of (net name, bit index or None)."""
    codes = {}
    scale = None
    tokens = []
    for line in vcd:
        tokens += line.split()
        if "$end" not in tokens:
            continue
        if tokens[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(tokens[1:-1]))
            if not match:
                sys.exit(f"unreadable timescale {' '.join(tokens)}")
            scale = int(match.group(1)) * UNITS[match.group(2)]
        elif tokens[0] == "$var":
            width, code, name = int(tokens[2]), tokens[3], tokens[4]
            name = name[1:] if name.startswith("\\") else name
            if width == 1:
                codes.setdefault(code, []).append((name, None))
            else:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", tokens[5]) if len(tokens) > 6 else None
                if not match:
                    sys.exit(f"vector {name} without a range")
                msb, lsb = int(match.group(1)), int(match.group(2))
                step = -1 if msb >= lsb else 1
                codes.setdefault(code, []).append((name, list(range(msb, lsb + step, step))))
        elif tokens[0] == "$enddefinitions":
            return codes, scale
        tokens = []
    sys.exit("the VCD ends in its header")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True, help="window file of the run (glitch_window.sv)")
    parser.add_argument("--table", required=True, help="toggles and time high of each net")
    parser.add_argument("--activity", required=True, help="activity script for scripts/glitch/power.tcl")
    args = parser.parse_args()
    window = read_window(args.window)

    with open(args.vcd) as vcd:
        codes, scale = read_header(vcd)
        if scale is None:
            sys.exit("the VCD has no timescale")
        to_ps = scale / 1e-12
        start = window["start_ps"]
        end = window["end_ps"]

        # Every bit is a name of its own: a scalar's code, or the code and the bit's position.
        # A bit counts one toggle per time step at most, so a value that changes and changes
        # back within one step is no transition. A transition from or to an unknown value is
        # no toggle, and an unknown value in the window is counted apart.
        bits = {}
        for code, vars_ in codes.items():
            positions = vars_[0][1]
            bits[code] = [(code, position) for position in range(len(positions))] if positions else None
        value = {}
        since = {}
        toggles = collections.Counter()
        high_ps = collections.Counter()
        unknown = collections.Counter()
        pending = {}
        now = None
        first_time = None
        last_time = None

        def settle(time):
            counted = start < time < end
            seen = start <= time < end
            for key, new in pending.items():
                old = value.get(key, "?")
                if new == old:
                    continue
                if seen and new in "xz":
                    unknown[key] += 1
                elif counted and old in "01":
                    toggles[key] += 1
                if old == "1":
                    high_ps[key] += max(0, min(time, end) - max(since[key], start))
                since[key] = time
                value[key] = new
            pending.clear()

        for line in vcd:
            head = line[0] if line else ""
            if head == "#":
                time = round(int(line[1:]) * to_ps)
                if time != now:
                    if pending:
                        settle(now)
                    if first_time is None:
                        first_time = time
                    now = time
                    last_time = time
                    if time >= end:
                        break
            elif head in "01xz":
                pending[line[1:].rstrip()] = head
            elif head in "XZ":
                pending[line[1:].rstrip()] = head.lower()
            elif head in "bB":
                text, code = line[1:].split()
                positions = bits.get(code)
                if positions is None:
                    continue
                text = text.lower()
                width = len(positions)
                if len(text) < width:
                    text = (text[0] if text[0] in "xz" else "0") * (width - len(text)) + text
                for key, bit in zip(positions, text[-width:]):
                    pending[key] = bit
        if pending:
            settle(now)
        for key, bit in value.items():
            if bit == "1":
                high_ps[key] += max(0, end - max(since[key], start))

    if first_time is None or first_time > start:
        sys.exit(f"the VCD starts at {first_time} ps, after the window start {start} ps")
    if last_time is None or last_time < end:
        sys.exit(f"the VCD ends at {last_time} ps, before the window end {end} ps")

    # One row per net bit
    rows = []
    for code, vars_ in codes.items():
        for name, positions in vars_:
            if positions is None:
                rows.append((name, toggles[code], high_ps[code], unknown[code]))
            else:
                for position, index in enumerate(positions):
                    key = (code, position)
                    rows.append((f"{name}[{index}]", toggles[key], high_ps[key], unknown[key]))
    rows.sort()
    span_ps = end - start
    with open(args.table, "w") as table:
        table.write(f"# window {start} to {end} ps, {window['cycles']} cycles of {window['period_ps']} ps\n")
        table.write("net\ttoggles\thigh_ps\tunknown\n")
        for name, count, high, unknowns in rows:
            table.write(f"{name}\t{count}\t{high}\t{unknowns}\n")

    # The script sets every pin of each net, as sign-off's activity does, and input ports
    # through their port activity.
    span_s = span_ps * 1e-12
    with open(args.activity, "w") as script:
        script.write(f"# Activity of {args.vcd}, {start} to {end} ps, written by scripts/glitch/vcd_activity.py\n")
        script.write("namespace eval ::glitch { variable activity; array set activity {} }\n")
        for name, count, high, _ in rows:
            script.write(f"set {{::glitch::activity({name})}} {{{count / span_s:.6g} {high / span_ps:.6g}}}\n")
        script.write("""set ::glitch::pins 0
set ::glitch::nets 0
foreach net [get_nets *] {
  set name [string map {\\\\ {}} [get_full_name $net]]
  if {![info exists ::glitch::activity($name)]} continue
  incr ::glitch::nets
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin {*}$::glitch::activity($name)
    incr ::glitch::pins
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[info exists ::glitch::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::glitch::activity($name)
  }
}
puts "activity set on $::glitch::pins pins of $::glitch::nets nets"
""")

    total = sum(row[1] for row in rows)
    unknowns = sum(1 for row in rows if row[3])
    print(f"{len(rows)} nets, {total} toggles in {window['cycles']} cycles, {unknowns} nets unknown in the window")


if __name__ == "__main__":
    main()
