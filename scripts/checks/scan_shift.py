#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of the final netlist in Icarus."""

import argparse
import random
import re
import sys
from collections import defaultdict

from checklib import finish, main_of, run_logged, table

# Cells that a chain may pass through between two scan flops, by the kit's names
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
LATCHES = re.compile(r"sg13g2_dl\w*$")
GATES = re.compile(r"sg13g2_(l|sl)gcp_\w+$")
WINDOW = 64
PERIOD_NS = 20


def name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, top):
    """Ports {name: (direction, width)}, instances [(cell, name, {pin: net})] and net aliases."""
    text = re.sub(r"//.*", "", open(path).read())
    body = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"{path}: no module {top}")
    ports, instances, alias = {}, [], {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 1
            for port in found.group(5).split(","):
                ports[name(port)] = (found.group(1), width)
        elif words[0] == "assign":
            left, right = statement[len("assign"):].split("=")
            alias[name(left)] = name(right)
        elif words[0] in ("wire", "reg") or statement.startswith("("):
            continue
        else:
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not found:
                sys.exit(f"{path}: cannot read '{statement[:80]}'")
            pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3))}
            instances.append((found.group(1), name(found.group(2)), pins))
    return ports, instances, alias


def trace_chains(ports, instances, alias):
    """Chains from scan_in[i] to scan_out[i] as (flops, inverted, clock port), the chains
    that break off on the way, and the scan flops on no chain."""
    def root(net):
        while net in alias:
            net = alias[net]
        return net

    loads, driver = defaultdict(list), {}
    for cell, instance, pins in instances:
        for pin, net in pins.items():
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
                driver[root(net)] = (cell, instance, pins)
            else:
                loads[root(net)].append((cell, instance, pin, pins))
    width = ports.get("scan_out", (None, 0))[1]
    outputs = {root(f"scan_out[{index}]"): f"scan_out[{index}]" for index in range(width)}

    def next_stage(net, inverted):
        """The scan flops or scan_out ports that a net reaches through buffers, inverters and latches."""
        found = []
        if root(net) in outputs:
            found.append((outputs[root(net)], inverted))
        for cell, instance, pin, pins in loads[root(net)]:
            if pin == "SCD":
                found.append((instance, inverted))
            elif BUFFERS.match(cell) and pin == "A":
                found += next_stage(pins["X"], inverted)
            elif INVERTERS.match(cell) and pin == "A":
                found += next_stage(pins["Y"], not inverted)
            elif LATCHES.match(cell) and pin == "D":
                found += next_stage(pins["Q"], inverted)
        return found

    def clock_port(net):
        while root(net) not in ports:
            cell, _, pins = driver.get(root(net), (None, None, None))
            if cell is None:
                return "?"
            net = pins["CLK"] if GATES.match(cell) else pins.get("A", "")
        return root(net)

    flop_pins = {instance: pins for cell, instance, pins in instances if "SCD" in pins}
    chains, broken, seen = {}, {}, set()
    count = sum(width for port, (_, width) in ports.items() if port == "scan_in")
    for index in range(count):
        net, inverted, flops = f"scan_in[{index}]", False, []
        while True:
            reached = next_stage(net, inverted)
            if len(reached) != 1:
                broken[index] = f"after {len(flops)} flops the chain reaches {len(reached)} scan inputs or outputs"
                break
            stage, inverted = reached[0]
            if stage.startswith("scan_out"):
                if stage != f"scan_out[{index}]":
                    broken[index] = f"the chain ends at {stage}"
                break
            if stage in seen:
                broken[index] = f"the chain reaches {stage} a second time"
                break
            seen.add(stage)
            flops.append(stage)
            net = flop_pins[stage]["Q"]
        clock = clock_port(flop_pins[flops[0]]["CLK"]) if flops else "-"
        if index not in broken:
            chains[index] = (flops, inverted, clock)
        else:
            broken[index] = (flops, clock, broken[index])
    return chains, broken, sorted(set(flop_pins) - seen)


def testbench(top, ports, chains, patterns):
    """Shift mode with both clocks at 50 MHz. Bit t of a pattern is set up before rising edge t."""
    cycles = len(next(iter(patterns.values())))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{port};")
    lines.append(f"  {top} dut (" + ", ".join(f".{port}({port})" for port in sorted(ports)) + ");")
    for index, bits in patterns.items():
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits[::-1]};")
    lines += ["  integer edge_count, errors[0:63], first[0:63];",
              "  initial begin",
              *[f"    {port} = 0;" for port, (direction, _) in sorted(ports.items()) if direction == "input"],
              "    scan_en = 1; test_mode = 1; rst_n = 1; s_axil_aresetn = 1;",
              *[f"    errors[{index}] = 0; first[{index}] = -1;" for index in chains],
              f"    for (edge_count = 0; edge_count < {cycles}; edge_count = edge_count + 1) begin"]
    for index in chains:
        lines.append(f"      scan_in[{index}] = PATTERN_{index}[edge_count];")
    lines += [f"      #{PERIOD_NS // 2 - 1};"]
    for index, (flops, inverted, _) in chains.items():
        length = len(flops)
        lines += [f"      if (edge_count >= {length} && edge_count < {length + WINDOW}) begin",
                  f"        if (scan_out[{index}] !== (PATTERN_{index}[edge_count - {length}] ^ 1'b{int(inverted)})) begin",
                  f"          errors[{index}] = errors[{index}] + 1;",
                  f"          if (first[{index}] < 0) first[{index}] = edge_count;",
                  "        end",
                  "      end"]
    lines += ["      #1 clk = 1; s_axil_aclk = 1;",
              f"      #{PERIOD_NS // 2} clk = 0; s_axil_aclk = 0;",
              "    end",
              *[f'    $display("CHAIN {index} ERRORS %0d FIRST %0d", errors[{index}], first[{index}]);' for index in chains],
              '    $display("SHIFT DONE");',
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains the design must have")
    parser.add_argument("--models", required=True, help="cell and SRAM models, comma-separated")
    parser.add_argument("--library", action="append", default=[], help="folders of macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    ports, instances, alias = read_netlist(options.netlist, options.top)
    chains, broken, unchained = trace_chains(ports, instances, alias)
    if not chains and not broken:
        sys.exit(f"{options.netlist}: no scan_in port")

    results = {}
    if chains:
        # A random pattern per chain, long enough to fill the longest chain and then compare
        # a window of bits at every chain's output.
        generator = random.Random(1)
        cycles = max(len(flops) for flops, _, _ in chains.values()) + WINDOW
        patterns = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in chains}
        bench = f"{options.out}/scan_shift_tb.v"
        with open(bench, "w") as stream:
            stream.write(testbench(options.top, ports, chains, patterns))

        # FUNCTIONAL selects the kit's SRAM models without timing checks.
        compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", f"{options.out}/scan_shift.vvp",
                           "-s", "scan_shift_tb", bench, options.netlist, *options.models.split(",")]
        for folder in options.library:
            compile_command += ["-y", folder]
        log_path = f"{options.out}/scan_shift.log"
        output = run_logged([compile_command, ["vvp", "-n", f"{options.out}/scan_shift.vvp"]], log_path, options.timeout)
        if "SHIFT DONE" not in output:
            sys.exit(f"the simulation did not finish, see {log_path}")
        results = {int(index): (int(errors), int(first)) for index, errors, first in
                   re.findall(r"^CHAIN (\d+) ERRORS (\d+) FIRST (-?\d+)$", output, re.M)}

    rows, misses = [], len(broken)
    for index, (flops, inverted, clock) in chains.items():
        errors = results.get(index, (None, None))[0]
        status = "ok" if errors == 0 else "MISS"
        misses += status != "ok"
        rows.append((str(index), clock, str(len(flops)), "yes" if inverted else "no",
                     f"{errors}" if errors is not None else "no result", status, flops[-1] if flops else "-"))
    for index, (flops, clock, problem) in broken.items():
        rows.append((str(index), clock, str(len(flops)), "-", "-", "MISS", problem))
    rows.sort(key=lambda row: int(row[0]))
    lines = [f"Scan shift of {options.netlist}: scan_en = test_mode = 1, both clocks at 50 MHz,",
             f"a random pattern per chain, {WINDOW} bits compared at scan_out after the chain length", ""]
    lines += table(("Chain", "Clock", "Flops", "Inverted", "Wrong bits", "Status", "Last flop, or the fault"), rows)
    lines += ["", f"Chains found: {len(chains) + len(broken)}, expected {options.chains}",
              f"Scan flops on no chain: {len(unchained)}" + (f" ({', '.join(unchained[:5])} ...)" if unchained else "")]
    if len(chains) + len(broken) != options.chains:
        misses += 1
    misses += len(unchained)
    return finish("scan_shift", options.out, lines, misses)


if __name__ == "__main__":
    main_of("scan_shift", main)
