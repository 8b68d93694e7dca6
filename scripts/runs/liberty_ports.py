#!/usr/bin/env python3
"""Port timing of the hand-off Liberty models by pin group, as the tables of the integration notes.

Setup and hold are the larger of the rise and fall constraints, at the worst pin of the group.
Clock to output is read at the table's load point nearest above the SDC's loads (23.4 fF),
from the fastest edge of the fastest pin of the group to the slowest edge of the slowest.
"""

import argparse
import re
import sys
from pathlib import Path

LOAD_PF = 0.0234

INPUTS = [
    ("``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``", r"s_axis_(tdata\[\d+\]|tvalid|tlast)", "clk"),
    ("``m_axis_tready``", r"m_axis_tready", "clk"),
    ("``s_axil_*`` inputs", r"s_axil_(awaddr\[\d+\]|awvalid|wdata\[\d+\]|wstrb\[\d+\]|wvalid|bready|araddr\[\d+\]|arvalid|rready)",
     "s_axil_aclk"),
    ("``rst_n``", r"rst_n", "clk"),
    ("``s_axil_aresetn``", r"s_axil_aresetn", "s_axil_aclk"),
    ("``s_axil_aresetn``", r"s_axil_aresetn", "clk"),
    ("``scan_in[10:0]``", r"scan_in\[(\d|10)\]", "clk"),
    ("``scan_in[11]``", r"scan_in\[11\]", "s_axil_aclk"),
]
OUTPUTS = [
    ("``s_axis_tready``", r"s_axis_tready", "clk"),
    ("``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``", r"m_axis_(tdata\[\d+\]|tvalid|tlast)", "clk"),
    ("``s_axil_*`` outputs", r"s_axil_(awready|wready|bresp\[\d\]|bvalid|arready|rdata\[\d+\]|rresp\[\d\]|rvalid)",
     "s_axil_aclk"),
    ("``scan_out[10:0]``", r"scan_out\[(\d|10)\]", "clk"),
    ("``scan_out[11]``", r"scan_out\[11\]", "s_axil_aclk"),
]


class Unread(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip().strip('"')) if value]


def read_liberty(path):
    """{pin: [(related_pin, timing_type, {table: (index_1, values)})]}"""
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise Unread(f"{path}: pin {name} has no end")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        arcs = []
        for timing in re.finditer(r"\btiming\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not kind:
                raise Unread(f"{path}: pin {name} has a timing group without timing_type")
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                if not values:
                    raise Unread(f"{path}: pin {name}, table {table.group(1)} has no values")
                tables[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
            arcs.append((related.group(1) if related else None, kind.group(1), tables))
        pins[name] = arcs
    if not pins:
        raise Unread(f"{path}: no pins")
    return pins


def constraint(pins, pattern, clock, kind):
    """Worst pin's larger constraint of the group, or None where no pin has the arc."""
    worst = None
    for name, arcs in pins.items():
        if not re.fullmatch(pattern, name):
            continue
        for related, timing_type, tables in arcs:
            if related != clock or timing_type != kind:
                continue
            value = max(tables[key][1][0] for key in ("rise_constraint", "fall_constraint") if key in tables)
            worst = value if worst is None else max(worst, value)
    return worst


def clock_to_output(pins, pattern, clock):
    """Fastest and slowest edge of the group's pins at the load point."""
    delays = []
    for name, arcs in pins.items():
        if not re.fullmatch(pattern, name):
            continue
        for related, timing_type, tables in arcs:
            if related != clock or timing_type != "rising_edge":
                continue
            for key in ("cell_rise", "cell_fall"):
                index, table = tables[key]
                column = min(i for i, load in enumerate(index) if load >= LOAD_PF - 1e-9)
                delays.append(table[column])
    return (min(delays), max(delays)) if delays else None


def cell(value):
    return "" if value is None else f"{value:.2f}".replace("-", "−")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", type=Path, help="Liberty model at the slow corner")
    parser.add_argument("fast", type=Path, help="Liberty model at the fast corner")
    options = parser.parse_args()
    try:
        slow, fast = read_liberty(options.slow), read_liberty(options.fast)
    except Unread as error:
        sys.exit(f"liberty_ports: {error}")

    print("Inputs | Clock | Setup slow | Hold slow | Setup fast | Hold fast")
    for label, pattern, clock in INPUTS:
        row = [constraint(model, pattern, clock, kind) for model in (slow, fast)
               for kind in ("setup_rising", "hold_rising")]
        if all(value is None for value in row):
            sys.exit(f"liberty_ports: no setup or hold arc for {label} against {clock}")
        print(f"{label} | ``{clock}`` | " + " | ".join(cell(value) for value in row))
    print()
    print("Outputs | Clock | Slow | Fast")
    for label, pattern, clock in OUTPUTS:
        ranges = [clock_to_output(model, pattern, clock) for model in (slow, fast)]
        if None in ranges:
            sys.exit(f"liberty_ports: no clock-to-output arc for {label} against {clock}")
        text = [f"{cell(low)} to {cell(high)}" if cell(low) != cell(high) else cell(low) for low, high in ranges]
        print(f"{label} | ``{clock}`` | " + " | ".join(text))


if __name__ == "__main__":
    main()
