#!/usr/bin/env python3
"""Glitch power estimate: activity and power of the zero-delay and the timed run of one
window, in total and by unit, with the checks that both runs saw the same window."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "runs"))
from power_breakdown import read_instances, read_nets, unit_of  # noqa: E402

RUNS = ("zero", "timed")
TITLES = {"zero": "zero delay", "timed": "SDF delays"}
SECTIONS = ("Estimate", "Window", "Checks", "Total", "By unit", "Tool output", "Run times")
WINDOW_KEYS = ("period_ps", "snapshot", "cycles")


def read_window(path):
    window = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        window[key] = int(value)
    return window


def read_toggles(path):
    toggles = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or line == "net\ttoggles\thigh_ps\tunknown\n":
                continue
            name, count, high, unknown = line.rstrip("\n").split("\t")
            toggles[name] = (int(count), int(high), int(unknown))
    return toggles


def units_of_instances(power, groups, nets):
    """Unit of every instance, by the rule of power_breakdown.py: registers and macros by
    name, other cells by the nearest register or macro through nets of at most 33 pins,
    the clock network apart."""

    def key(inst):
        return inst.replace("\\", "")

    cells = set(power)
    registers = {name for name, group in groups.items() if group == "sequential"}
    clocks = {name for name, group in groups.items() if group == "clock"}
    touches = collections.defaultdict(list)
    members = {}
    for net, pins in nets.items():
        members[net] = [key(inst) for inst, _, _ in pins]
        for inst, _, _ in pins:
            touches[key(inst)].append(net)
    unit = {name: "spares" for name in cells if name.startswith("spare_")}
    frontier = collections.deque()
    for name in sorted(registers):
        unit[name] = unit_of(name)
        if unit[name] != "spares":
            frontier.append(name)
    clock_nets = {net for name in clocks for net in touches[name]}
    while frontier:
        name = frontier.popleft()
        for net in touches[name]:
            if len(nets[net]) > 33 or net in clock_nets:
                continue
            for other in members[net]:
                if other in unit or other in clocks or other == "PORT" or other not in cells:
                    continue
                unit[other] = unit[name]
                frontier.append(other)
    return unit, registers, clocks


def kind_of(name, cell, registers, clocks):
    if cell.startswith("RM_"):
        return "macro"
    if name in clocks:
        return "clock"
    if name in registers:
        return "register"
    return "logic"


def report_power_total(log):
    """The Total row of report_power, in watts."""
    for line in log.splitlines():
        fields = line.split()
        if fields and fields[0] == "Total" and len(fields) >= 5:
            try:
                return float(fields[4])
            except ValueError:
                return None
    return None


def build(args):
    misses = []
    folders = {"zero": args.zero, "timed": args.timed}
    windows = {run: read_window(folders[run] / "window.txt") for run in RUNS}
    toggles = {run: read_toggles(folders[run] / "toggles.tsv") for run in RUNS}
    logs = {run: (folders[run] / "power.log").read_text(errors="replace") for run in RUNS}
    dumps = {run: read_instances(folders[run] / "dump") for run in RUNS}
    # The database escapes brackets in net names, the VCD does not.
    nets = {net.replace("\\", ""): pins for net, pins in read_nets(folders["timed"] / "dump").items()}
    power0, cells, groups, _ = dumps["zero"]
    unit, registers, clocks = units_of_instances(power0, groups, nets)

    # Both runs must cover the same work, from the same snapshot's first beat for the same
    # number of whole periods. The code load before it need not take equally many cycles in
    # both runs, so the edge numbers may differ. The bench must have passed every report
    # beat that it checked by then, and the clock port must have toggled twice a cycle.
    # A whole run from time zero (a negative snapshot number) holds the reset, the code load
    # and unknown values before the first SRAM reads, so only the bench's checks apply to it.
    whole = windows["timed"].get("snapshot", 0) < 0
    for key in WINDOW_KEYS:
        values = [windows[run].get(key) for run in RUNS]
        if None in values or (values[0] != values[1] and not (whole and key == "cycles")):
            misses.append(f"MISS window: {key} differs between the runs ({values[0]} and {values[1]})")
    for run in RUNS:
        window = windows[run]
        span = window.get("end_ps", 0) - window.get("start_ps", 0)
        if span != window.get("cycles", 0) * window.get("period_ps", 0) and not whole:
            misses.append(f"MISS window: the {TITLES[run]} run's window is {span} ps, not whole periods")
        if window.get("bench_errors", 1) != 0:
            misses.append(f"MISS bench: {window.get('bench_errors')} bench errors in the {TITLES[run]} run")
        if window.get("reports_done", 0) < 1:
            misses.append(f"MISS bench: no report checked by the end of the {TITLES[run]} run")
        expected = 2 * window.get("cycles", 0)
        clock = toggles[run].get("clk", (0, 0, 0))[0]
        if clock != expected and not whole:
            misses.append(f"MISS clock: clk toggled {clock} times in the {TITLES[run]} run, not {expected}")

    # The timed run took the whole SDF, and the zero-delay run none.
    for run in RUNS:
        log_path = args.logs / f"simulate_{run}.log" if args.logs else None
        if not log_path or not log_path.exists():
            misses.append(f"MISS sdf: no simulation log of the {TITLES[run]} run")
            continue
        text = log_path.read_text(errors="replace")
        errors = re.findall(r"^SDF (?:ERROR|WARNING).*$", text, re.M)
        annotated = re.search(r"^glitch_window: SDF annotated$", text, re.M)
        if errors:
            misses.append(f"MISS sdf: {len(errors)} errors or warnings of the SDF reader in the {TITLES[run]} run, "
                          f"such as {errors[0]}")
        if bool(annotated) != (run == "timed"):
            misses.append(f"MISS sdf: the {TITLES[run]} run was {'not ' if run == 'timed' else ''}annotated")

    # Every net with a load has activity from the run, and none of them is unknown.
    loaded = {net for net, pins in nets.items()
              if any(direction != "out" and inst != "PORT" for inst, _, direction in pins)}
    for run in RUNS:
        missing = sorted(net for net in loaded if net not in toggles[run])
        if missing:
            misses.append(f"MISS activity: {len(missing)} loaded nets without activity in the {TITLES[run]} run, "
                          f"such as {missing[0]}")
        unknown = sorted(net for net in loaded if toggles[run].get(net, (0, 0, 0))[2])
        if unknown and not whole:
            misses.append(f"MISS unknown: {len(unknown)} loaded nets unknown in the window of the {TITLES[run]} run, "
                          f"such as {unknown[0]}")
        # The power run must have matched every net of the database that the run dumped.
        dumped = sum(1 for net in nets if net in toggles[run])
        match = re.search(r"activity set on (\d+) pins of (\d+) nets", logs[run])
        if not match or int(match.group(2)) != dumped:
            found = match.group(2) if match else "no"
            misses.append(f"MISS annotation: {found} nets annotated in the power run of the {TITLES[run]} run, "
                          f"not the {dumped} nets of the database in its dump")

    # The dump's sum must be report_power's total.
    totals = {}
    for run in RUNS:
        totals[run] = sum(value[3] for value in dumps[run][0].values())
        tool = report_power_total(logs[run])
        if tool is None or abs(tool - totals[run]) > 1e-3 * max(tool, 1e-9):
            misses.append(f"MISS power: report_power total {tool} W against {totals[run]:.6g} W summed by instance "
                          f"in the {TITLES[run]} run")

    # Toggles by the unit and kind of each net's driver
    toggle_sum = {run: collections.Counter() for run in RUNS}
    toggle_total = {run: 0 for run in RUNS}
    for net, pins in nets.items():
        drivers = [inst.replace("\\", "") for inst, _, direction in pins if direction == "out"]
        for run in RUNS:
            count = toggles[run].get(net, (0, 0, 0))[0]
            toggle_total[run] += count
            if drivers and drivers[0] in cells:
                name = drivers[0]
                kind = kind_of(name, cells[name], registers, clocks)
                toggle_sum[run][(unit.get(name, "unreached"), kind)] += count
                toggle_sum[run][("", kind)] += count

    # Power by unit and kind
    power_sum = {run: collections.Counter() for run in RUNS}
    for run in RUNS:
        for name, value in dumps[run][0].items():
            kind = kind_of(name, cells[name], registers, clocks)
            power_sum[run][(unit.get(name, "unreached"), kind)] += value[3]
            power_sum[run][("", kind)] += value[3]

    return windows, toggle_sum, toggle_total, power_sum, totals, logs, misses


def write(args, built):
    windows, toggle_sum, toggle_total, power_sum, totals, logs, misses = built
    window = windows["timed"]
    period_ns = window["period_ps"] / 1000
    lines = []
    say = lines.append

    say(f"Glitch power of {args.odb}")
    say("")
    say("Estimate")
    say("  An estimate, not a sign-off figure. The final netlist runs the top bench's workload in Icarus")
    say("  twice, without delays (flops switch 50 ps after their clock) and with the SDF that OpenSTA writes")
    say("  at the typical corner (1.20 V, 25 C) from the parasitics")
    say(f"  {args.spef}.")
    say("  OpenSTA gives the power of each run's activity at the typical corner with the same parasitics, as")
    say("  the sign-off power check computes it. Glitch power is the timed run's power above the zero-delay")
    say("  run's. In the timed run each cell has one inertial delay per input and output (conditional delays")
    say("  merged), wire delays are added to the load cell's paths, and flops and clock gates take their data")
    say("  inputs late by more than the most negative hold limit.")
    say("")
    say("Window")
    if window["snapshot"] < 0:
        say(f"  the whole workload run of the bench from time zero, clk at {period_ns:.3f} ns; the window checks, the")
        say("  clock count and the unknown values do not apply to it")
    else:
        say(f"  {window['cycles']} cycles of clk at {period_ns:.3f} ns, from a quarter period after the clk edge that")
        say(f"  takes the first beat of snapshot {window['snapshot']}")
    for run in RUNS:
        say(f"  {TITLES[run]}: clk edge {windows[run].get('start_edge')}, {windows[run].get('start_ps', 0) / 1000:.3f} to "
            f"{windows[run].get('end_ps', 0) / 1000:.3f} ns, bench errors {windows[run].get('bench_errors')}, "
            f"reports checked {windows[run].get('reports_done')}")
    say("")
    say("Checks")
    say("  same window in both runs, no bench error and at least one report checked, clk toggled twice a cycle,")
    say("  the whole SDF annotated in the timed run only, activity and no unknown value on every loaded net,")
    say("  every net of the dump annotated, report_power total equal to the sum by instance")
    for miss in misses:
        say(f"  {miss}")
    if not misses:
        say("  all held")
    say("")

    def mw(value):
        return f"{value * 1e3:.3f}"

    def share(timed, zero):
        return f"{(timed - zero) / timed:.1%}" if timed > 0 else "-"

    say("Total")
    rows = [("toggles, every net", str(toggle_total["zero"]), str(toggle_total["timed"]),
             f"{toggle_total['timed'] / toggle_total['zero']:.2f}x" if toggle_total["zero"] else "-")]
    for kind, title in (("register", "toggles, register outputs"), ("logic", "toggles, logic outputs"),
                        ("clock", "toggles, clock network"), ("macro", "toggles, SRAM outputs")):
        zero, timed = toggle_sum["zero"][("", kind)], toggle_sum["timed"][("", kind)]
        rows.append((title, str(zero), str(timed), f"{timed / zero:.2f}x" if zero else "-"))
    rows.append(("power mW, total", mw(totals["zero"]), mw(totals["timed"]), share(totals["timed"], totals["zero"])))
    for kind, title in (("register", "power mW, registers"), ("logic", "power mW, logic"),
                        ("clock", "power mW, clock network"), ("macro", "power mW, SRAM macros")):
        zero, timed = power_sum["zero"][("", kind)], power_sum["timed"][("", kind)]
        rows.append((title, mw(zero), mw(timed), share(timed, zero)))
    say(f"  {'':28s} {'zero delay':>12s} {'SDF delays':>12s} {'glitch share':>13s}")
    for title, zero, timed, last in rows:
        say(f"  {title:28s} {zero:>12s} {timed:>12s} {last:>13s}")
    glitch = totals["timed"] - totals["zero"]
    say(f"  glitch power {glitch * 1e3:.3f} mW, {share(totals['timed'], totals['zero'])} of the power with SDF delays")
    say("  (toggles: the last column is the ratio; power: the share of the timed figure that the zero-delay run lacks)")
    say("")

    say("By unit")
    say("  registers (reg) and logic per unit; the clock network and the SRAM macros are in the total only")
    header = (f"  {'unit':20s} {'reg toggles':>23s} {'logic toggles':>23s} {'reg mW':>15s} {'logic mW':>15s} "
              f"{'glitch mW':>9s} {'share':>6s}")
    say(header)
    say(f"  {'':20s} {'zero':>11s} {'SDF':>11s} {'zero':>11s} {'SDF':>11s} {'zero':>7s} {'SDF':>7s} "
        f"{'zero':>7s} {'SDF':>7s}")
    units = sorted({unit for run in RUNS for (unit, kind) in power_sum[run] if unit and kind in ("register", "logic")},
                   key=lambda name: -(power_sum["timed"][(name, "register")] + power_sum["timed"][(name, "logic")]))
    for name in units:
        values = [toggle_sum[run][(name, "register")] for run in RUNS] + \
                 [toggle_sum[run][(name, "logic")] for run in RUNS]
        watts = [power_sum[run][(name, "register")] for run in RUNS] + \
                [power_sum[run][(name, "logic")] for run in RUNS]
        zero = watts[0] + watts[2]
        timed = watts[1] + watts[3]
        say(f"  {name:20s} {values[0]:11d} {values[1]:11d} {values[2]:11d} {values[3]:11d} "
            f"{watts[0] * 1e3:7.3f} {watts[1] * 1e3:7.3f} {watts[2] * 1e3:7.3f} {watts[3] * 1e3:7.3f} "
            f"{(timed - zero) * 1e3:9.3f} {share(timed, zero):>6s}")
    say("  (share: of the unit's register and logic power with SDF delays)")
    say("")

    say("Tool output")
    for run in RUNS:
        for line in logs[run].splitlines():
            if line.startswith("Total") or line.startswith("activity set on"):
                say(f"  {TITLES[run]}: {line.strip()}")
    say("")

    say("Run times")
    steps = sorted(args.logs.glob("*.seconds")) if args.logs else []
    for step in steps:
        say(f"  {step.read_text().strip()}")
    if not steps:
        say("  none recorded")
    say("")
    return lines, misses


def check(lines):
    """A report lacks nothing that a reader needs: every section, and finite figures."""
    misses = []
    text = "\n".join(lines)
    for section in SECTIONS:
        if not re.search(rf"^{re.escape(section)}$", text, re.M):
            misses.append(f"MISS report: no section {section}")
    if not re.search(r"^  glitch power -?\d+\.\d+ mW, -?\d+\.\d+% of the power", text, re.M):
        misses.append("MISS report: no glitch power line")
    if re.search(r"\bnan\b|\binf\b", text):
        misses.append("MISS report: a figure is not a number")
    return misses


def finish(out, lines, misses):
    count = f"{len(misses)} miss" if len(misses) == 1 else f"{len(misses)} misses"
    verdict = f"glitch_power: FAIL ({count})" if misses else "glitch_power: PASS"
    text = "\n".join(lines + [verdict]) + "\n"
    out.write_text(text)
    print(text, end="")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--zero", type=Path, help="folder of the zero-delay run")
    parser.add_argument("--timed", type=Path, help="folder of the run with SDF delays")
    parser.add_argument("--odb", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--logs", type=Path, help="folder of the steps' logs and run times")
    parser.add_argument("--out", type=Path, required=True, help="report")
    parser.add_argument("--check", type=Path, help="only check a written report")
    args = parser.parse_args()

    if args.check:
        lines = [line for line in args.check.read_text().splitlines() if not line.startswith("glitch_power: ")]
        misses = check(lines)
        return finish(args.out, lines + [""] + misses, misses)
    try:
        built = build(args)
        lines, misses = write(args, built)
    except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
        lines, misses = [f"Glitch power of {args.odb}", "", f"could not be computed: {error}"], ["MISS input"]
        return finish(args.out, lines, misses)
    misses = misses + check(lines)
    return finish(args.out, lines, misses)


if __name__ == "__main__":
    sys.exit(main())
