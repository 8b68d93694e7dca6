#!/usr/bin/env python3
"""The worst setup endpoints of one mode and corner of a sign-off run, with the class of each path."""

import argparse
import json
import re
import sys
from pathlib import Path

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?"

# Record kinds that the sign-off command's timing sessions write
TIMING_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
                "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink",
                "slack", "unannotated", "warning", "width", "worst"}
AUDIT_KINDS = {"between", "blocked", "covers", "data_pin", "end", "exclusive", "included", "port_register", "sdc",
               "start", "timed", "unconstrained", "unstitched", "warning"}
AUDIT_PREFIXED = ("before-", "after-")


class Unread(Exception):
    pass


def records(path, kinds):
    """Tab-separated records of a timing session, which must end with 'end'."""
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unread(f"{path}: no end record, so the session did not finish")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in kinds and not (kind.startswith(AUDIT_PREFIXED) and kinds is AUDIT_KINDS):
            raise Unread(f"{path}:{number}: unknown record '{kind}'")
        yield f"{path}:{number}", fields


def read_timing(path):
    """Setup slacks, register clocks, port clocks, ports and macro pins."""
    slacks, register_clock, port_clock, ports, macro_pins = [], {}, {}, set(), set()
    for where, fields in records(path, TIMING_KINDS):
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                    or not re.fullmatch(NUMBER, fields[4]) or not fields[5]:
                raise Unread(f"{where}: cannot read the slack record {fields}")
            side, role, is_port, slack, end, start = fields[1:]
            if side == "max" and role in ("setup", "output setup"):
                slacks.append((float(slack), end, start, role, is_port == "1"))
        elif kind == "sink":
            if len(fields) != 4:
                raise Unread(f"{where}: cannot read the sink record {fields}")
            register_clock[fields[2].rpartition("/")[0]] = fields[1]
        elif kind == "port":
            if len(fields) < 3:
                raise Unread(f"{where}: cannot read the port record {fields}")
            ports.add(fields[1])
        elif kind == "macro_pin":
            if len(fields) != 2:
                raise Unread(f"{where}: cannot read the macro pin record {fields}")
            macro_pins.add(fields[1])
        elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
            clocks = [field[7:] for field in fields if field.startswith("clocks:")]
            named = [field[6:] for field in fields if field.startswith("ports:")]
            if len(clocks) != 1 or not named:
                raise Unread(f"{where}: cannot read the delay {fields}")
            for port in named:
                port_clock[port] = clocks[0]
    if not slacks:
        raise Unread(f"{path}: no setup slack")
    return slacks, register_clock, port_clock, ports, macro_pins


def read_crossings(path):
    """{(endpoint, startpoint): (launch clock, capture clock)} of the worst path between two clocks."""
    crossings = {}
    for where, fields in records(path, AUDIT_KINDS):
        if fields[0] == "start":
            if len(fields) != 5:
                raise Unread(f"{where}: cannot read the start record {fields}")
            crossings[(fields[3], fields[4])] = (fields[1], fields[2])
    return crossings


# Lines of a path report: headers, rules, and rows of numbers, an edge and a description
HEADER = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
DESCRIPTION = re.compile(r" +\((.*)\)$")
FIELDS = re.compile(r"(Path Group|Path Type): (.+)$")
COLUMNS = re.compile(r"Fanout +Cap +Slew +Delay +Time +Description$")
ROW = re.compile(rf" *((?:{NUMBER} +){{0,4}}{NUMBER}) +(?:([v^]) )?(\S.*)$")


def read_paths(path):
    """Full paths of a report_checks file: {endpoint pin: (slack, launch clock, capture clock)}."""
    paths, current, last_pin, waiting = {}, None, None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        header, description = HEADER.match(line), DESCRIPTION.match(line)
        row = ROW.match(line)
        if not line.strip() or re.fullmatch(r"-+", line) or COLUMNS.match(line) or FIELDS.match(line):
            continue
        if header:
            if header.group(1) == "Startpoint":
                current, last_pin = {}, None
            current[header.group(1)] = header.group(3)
            waiting = None if header.group(3) else header.group(1)
        elif description and waiting:
            current[waiting], waiting = description.group(1), None
        elif row and current is not None:
            numbers, edge, text = row.groups()
            if text == "data arrival time" and last_pin is None and "-" not in numbers:
                last_pin = current.get("pin")
            elif text.startswith("slack ("):
                if not last_pin:
                    raise Unread(f"{where}: a slack with no endpoint pin before it")
                clocks = [re.search(r"clocked by (\S+?)\)?$", current.get(side) or "") for side in ("Startpoint", "Endpoint")]
                paths[last_pin] = (float(numbers), *[clock and clock.group(1) for clock in clocks])
                current = None
            elif edge:
                current["pin"] = text.split(" (")[0]
        else:
            raise Unread(f"{where}: cannot read '{line}'")
    return paths


def classify(end, start, is_port, timing, crossings):
    slacks, register_clock, port_clock, ports, macro_pins = timing
    if is_port or start in ports:
        return "port budget"
    launch = register_clock.get(start.rpartition("/")[0])
    capture = register_clock.get(end.rpartition("/")[0])
    if (end, start) in crossings:
        launch, capture = crossings[(end, start)]
        return f"crossing {launch} to {capture}"
    if launch and capture and launch != capture:
        raise Unread(f"{start} ({launch}) to {end} ({capture}) crosses clocks, but the audit lists no such path")
    if start in macro_pins:
        return "SRAM read"
    if end in macro_pins:
        return "SRAM input"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="a sign-off folder, such as build/signoff/pagosa_acq")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()
    timing_dir = arguments.folder / "timing" / arguments.mode / arguments.corner

    try:
        timing = read_timing(timing_dir / "sta.tsv")
        crossings = read_crossings(timing_dir / "audit.tsv")
        paths = read_paths(timing_dir / "setup.rpt")

        # The command's own worst setup path must be the first of the table.
        report = json.loads((arguments.folder / "report.json").read_text())
        name = f"setup/{arguments.mode}/{arguments.corner}"
        items = [item for item in report["checks"]["slack"]["items"] if item["name"] == name]
        if len(items) != 1:
            raise Unread(f"{arguments.folder}/report.json: no item {name}")
        value, start, end = re.match(rf"({NUMBER}) ns \(at least 0\), (\S+) to (\S+?)(?:;|$)", items[0]["text"]).groups()
        slacks = sorted(timing[0], key=lambda entry: (entry[0], entry[1]))
        first = min((entry for entry in slacks if entry[3] == "setup"), key=lambda entry: entry[0])
        if abs(first[0] - float(value)) > 5e-6 or (first[1], first[2]) != (end, start):
            raise Unread(f"sta.tsv's worst setup path {first[2]} to {first[1]} ({first[0]}) is not report.json's {items[0]['text']}")

        rows = []
        for rank, (slack, end, start, role, is_port) in enumerate(slacks[:arguments.count], 1):
            kind = classify(end, start, is_port, timing, crossings)
            if end in paths:
                path_slack, launch, capture = paths[end]
                if abs(path_slack - slack) > 6e-5:
                    raise Unread(f"setup.rpt gives {end} {path_slack} ns, sta.tsv {slack} ns")
                if launch and capture and kind != "port budget" and kind.startswith("crossing") != (launch != capture):
                    raise Unread(f"setup.rpt times {end} from {launch} to {capture}, against the class {kind}")
            shown = f"{'+' if slack >= 0 else '−'}{abs(slack):.3f}"
            rows.append([str(rank), f"``{end}``", shown, f"``{start}``", kind])
    except (Unread, OSError, KeyError, ValueError, AttributeError) as error:
        sys.exit(f"worst_endpoints: {error}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [["Rank", "Endpoint", "Slack (ns)", "Startpoint", "Class"]] + rows:
        print("\n".join(f"   {'*' if number == 0 else ' '} - {text}" for number, text in enumerate(row)))


if __name__ == "__main__":
    main()
