#!/usr/bin/env python3
"""Power of a database on the workload by group and by unit, from the dump of
scripts/runs/power_dump.tcl."""

import argparse
import collections
import re
from pathlib import Path

SUBUNIT_PARENTS = ("u_fft", "u_code_mult", "u_fold", "u_code_banks")


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    parts = re.split(r"[\[$]", name)[0].split(".")
    if parts[0] in SUBUNIT_PARENTS and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "top"


def read_instances(dump):
    power = {}
    cells = {}
    with open(dump / "instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (float(internal), float(switching), float(leakage), float(total))
            cells[name] = cell
    groups = {}
    parasitics = "unknown"
    with open(dump / "groups.txt") as log:
        for line in log:
            if line.startswith("PARASITICS "):
                parasitics = line.split(" ", 1)[1].strip()
            if line.startswith("GROUP "):
                _, group, name = line.rstrip("\n").split(" ", 2)
                groups.setdefault(name, group)
    return power, cells, groups, parasitics


def read_nets(dump):
    nets = {}
    with open(dump / "nets.tsv") as table:
        for line in table:
            net, _, pins = line.rstrip("\n").partition("\t")
            entries = []
            for pin in pins.split():
                inst, port, direction = pin.rsplit(":", 2)
                entries.append((inst, port, direction))
            nets[net] = entries
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", type=Path, required=True, help="folder of power_dump.tcl")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--period-ns", type=float, default=8.333, help="core clock period of the workload")
    args = parser.parse_args()

    power, cells, groups, parasitics = read_instances(args.dump)
    nets = read_nets(args.dump)
    clock_pin = {}
    with open(args.dump / "register_clock_pins.tsv") as table:
        next(table)
        for line in table:
            name, watts = line.rstrip("\n").split("\t")
            clock_pin[name] = float(watts)

    # The dump names instances as the database does, with escapes dropped
    def key(inst):
        return inst.replace("\\", "")

    registers = {name for name, group in groups.items() if group == "sequential" and not cells[name].startswith("RM_")}
    macros = {name for name, cell in cells.items() if cell.startswith("RM_")}
    clocks = {name for name, group in groups.items() if group == "clock"}
    total_w = sum(value[3] for value in power.values())
    lines = []

    def say(text=""):
        lines.append(text)

    # Groups as sign-off counts them
    by_group = collections.Counter()
    for name, value in power.items():
        if name in clocks:
            by_group["clock network"] += value[3]
        elif name in macros:
            by_group["SRAM macros"] += value[3]
        elif name in registers:
            by_group["registers"] += value[3]
        else:
            by_group["combinational"] += value[3]
    say(f"Total {total_w * 1e3:.2f} mW, parasitics {parasitics}")
    say()
    say(f"{'group':30s} {'mW':>8s} {'share':>6s}")
    for group, watts in by_group.most_common():
        say(f"{group:30s} {watts * 1e3:8.2f} {watts / total_w:6.1%}")
    say()

    # Drivers and loads by instance
    drives = collections.defaultdict(list)
    driver_of = {}
    touches = collections.defaultdict(list)
    for net, pins in nets.items():
        outs = [inst for inst, _, direction in pins if direction == "out"]
        ins = [(inst, port) for inst, port, direction in pins if direction != "out"]
        for inst in outs:
            drives[key(inst)].extend((key(load), port) for load, port in ins)
        for load, port in ins:
            if outs:
                driver_of[(key(load), port)] = key(outs[0])
        for inst, _, _ in pins:
            touches[key(inst)].append(net)

    # Combinational cells go to the unit of the nearest register or SRAM through the
    # nets, clock nets and nets of more than 32 pins left out
    unit = {}
    frontier = collections.deque()
    # Spare cells keep their own unit and lend it to no neighbour.
    for name in power:
        if name.startswith("spare_"):
            unit[name] = "spares"
    for name in registers | macros:
        unit[name] = unit_of(name)
        if unit[name] != "spares":
            frontier.append(name)
    usable = {net for net, pins in nets.items() if len(pins) <= 33}
    clock_nets = {net for name in clocks for net in touches[name]}
    members = {net: [key(inst) for inst, _, _ in pins] for net, pins in nets.items()}
    while frontier:
        name = frontier.popleft()
        for net in touches[name]:
            if net not in usable or net in clock_nets:
                continue
            for other in members[net]:
                if other in unit or other in clocks or other == "PORT" or other not in power:
                    continue
                unit[other] = unit[name]
                frontier.append(other)

    # Clock network: each buffer to the gate above it, sinks by unit
    gates = {name for name in clocks if cells[name].startswith("sg13g2_slgcp")}

    def branch_of(name):
        seen = 0
        current = name
        while current and seen < 64:
            if current in gates and current != name:
                return current
            inputs = [port for port in ("A", "CLK") if (current, port) in driver_of]
            if not inputs:
                return "clk (free)"
            upstream = driver_of[(current, inputs[0])]
            if upstream not in clocks and upstream not in gates:
                return "clk (free)"
            current = upstream
            seen += 1
        return "clk (free)"

    branch_power = collections.Counter()
    branch_cells = collections.Counter()
    branch_sinks = collections.defaultdict(collections.Counter)
    leaf_sinks = []
    for name in clocks:
        branch = name if name in gates else branch_of(name)
        branch_power[branch] += power[name][3]
        branch_cells[branch] += 1
        sinks = [load for load, _ in drives[name] if load in registers or load in macros]
        for load in sinks:
            branch_sinks[branch][unit_of(load)] += 1
        if sinks and name not in gates:
            leaf_sinks.append(len(sinks))

    # Registers by unit
    reg_total = collections.Counter()
    reg_clock = collections.Counter()
    reg_count = collections.Counter()
    for name in registers:
        u = unit_of(name)
        reg_total[u] += power[name][3]
        reg_clock[u] += clock_pin.get(name, 0.0)
        reg_count[u] += 1
    comb = collections.Counter()
    comb_count = collections.Counter()
    for name, value in power.items():
        if name in registers or name in macros or name in clocks:
            continue
        u = unit.get(name, "unreached")
        comb[u] += value[3]
        comb_count[u] += 1
    clock_by_unit = collections.Counter()
    for branch, sinks in branch_sinks.items():
        count = sum(sinks.values())
        for u, n in sinks.items():
            clock_by_unit[u] += branch_power[branch] * n / count
    macro_by_unit = collections.Counter()
    for name in macros:
        macro_by_unit[unit_of(name)] += power[name][3]

    units = sorted(set(reg_total) | set(comb) | set(macro_by_unit),
                   key=lambda u: -(reg_total[u] + comb[u] + clock_by_unit[u] + macro_by_unit[u]))
    say("By unit, mW (clock network shared out by sinks within each branch)")
    say(f"{'unit':22s} {'flops':>6s} {'clk pin':>8s} {'data':>8s} {'comb':>8s} {'clock':>8s} {'SRAM':>8s} {'total':>8s}")
    sums = [0] * 7
    for u in units:
        row = [reg_count[u], reg_clock[u] * 1e3, (reg_total[u] - reg_clock[u]) * 1e3, comb[u] * 1e3,
               clock_by_unit[u] * 1e3, macro_by_unit[u] * 1e3]
        row.append(sum(row[1:]))
        sums = [a + b for a, b in zip(sums, row)]
        say(f"{u:22s} {row[0]:6d} {row[1]:8.2f} {row[2]:8.2f} {row[3]:8.2f} {row[4]:8.2f} {row[5]:8.2f} {row[6]:8.2f}")
    say(f"{'sum':22s} {sums[0]:6d} {sums[1]:8.2f} {sums[2]:8.2f} {sums[3]:8.2f} {sums[4]:8.2f} {sums[5]:8.2f} {sums[6]:8.2f}")
    say()

    say("Clock network by branch")
    say(f"{'branch':36s} {'cells':>6s} {'mW':>8s} {'sinks':>6s}  units")
    for branch, watts in branch_power.most_common():
        sinks = branch_sinks[branch]
        top = ", ".join(f"{u} {n}" for u, n in sinks.most_common(6))
        say(f"{branch:36s} {branch_cells[branch]:6d} {watts * 1e3:8.2f} {sum(sinks.values()):6d}  {top}")
    by_cell = collections.Counter()
    count_cell = collections.Counter()
    for name in clocks:
        by_cell[cells[name]] += power[name][3]
        count_cell[cells[name]] += 1
    say()
    say(f"{'clock cell':20s} {'count':>6s} {'mW':>8s}")
    for cell, watts in by_cell.most_common():
        say(f"{cell:20s} {count_cell[cell]:6d} {watts * 1e3:8.2f}")
    if leaf_sinks:
        say(f"leaf drivers {len(leaf_sinks)}, sinks per leaf mean {sum(leaf_sinks) / len(leaf_sinks):.1f}, "
            f"max {max(leaf_sinks)}")
    say()

    # SRAMs: enables' duty is the share of cycles with an access
    pins = {}
    with open(args.dump / "sram_pins.tsv") as table:
        next(table)
        for line in table:
            pin, density, duty = line.rstrip("\n").split("\t")
            pins[pin.replace("\\", "")] = float(duty)
    say("SRAMs: share of cycles with each enable high, and power")
    say(f"{'instance':30s} {'A_MEN':>6s} {'A_WEN':>6s} {'A_REN':>6s} {'B_MEN':>6s} {'B_REN':>6s} {'mW':>7s} {'pJ/access':>10s}")
    for name in sorted(macros, key=lambda n: -power[n][3]):
        duty = {p: pins.get(f"{name}/{p}", float("nan")) for p in ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_REN")}
        accesses = sum(value for p, value in duty.items() if p.endswith("MEN") and value == value)
        energy = power[name][3] * args.period_ns * 1e-9 / accesses * 1e12 if accesses else float("nan")
        say(f"{name:30s} {duty['A_MEN']:6.3f} {duty['A_WEN']:6.3f} {duty['A_REN']:6.3f} {duty['B_MEN']:6.3f} "
            f"{duty['B_REN']:6.3f} {power[name][3] * 1e3:7.3f} {energy:10.1f}")

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
