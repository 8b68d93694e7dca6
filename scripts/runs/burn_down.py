#!/usr/bin/env python3
"""Violations by class and run, from kept sign-off reports, as a reStructuredText table."""

import argparse
import json
import re
import sys
from pathlib import Path

NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"


class Unread(Exception):
    pass


def read_report(folder):
    """Checks of a sign-off folder: {check: (status, items, figures)}."""
    report = json.loads((folder / "report.json").read_text())
    checks = {}
    for name, check in report["checks"].items():
        items = [(item["name"], item["status"], item["text"]) for item in check["items"]]
        figures = {key: figure["value"] for key, figure in check["figures"].items()}
        checks[name] = (check["status"], items, figures)
    for name in report["not_run"]:
        checks.pop(name, None)
    return checks


def read_log(path):
    """Checks of a sign-off run's console output. Passed items are not printed there."""
    checks, current = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or re.match(r"(signoff run |signoff [0-9][^:]*: |make: |SIGNOFF )", line):
            continue
        status = re.match(r"(PASS|FAIL|OPEN|N/A|ERROR) +(\S+) +(.*)$", line)
        fail = re.match(r" +(fail|error) (\S+): (.*)$", line)
        if status:
            current = status.group(2)
            checks[current] = (status.group(1).lower(), [], {})
        elif fail and current:
            checks[current][1].append((fail.group(2), fail.group(1), fail.group(3)))
        elif not re.match(r" +note: ", line):
            raise Unread(f"{path}:{number}: cannot read '{line}'")
    return checks


def read_own_checks(folder):
    """The current-density check's table, as one item a row."""
    lines = (folder / "current_density.rpt").read_text().splitlines()
    verdict = lines[-1] if lines else ""
    if not verdict.startswith("current_density: "):
        raise Unread(f"{folder}/current_density.rpt: no verdict")
    items = []
    for line in lines:
        if not line.startswith(("VDD ", "VSS ")):
            continue
        net, layer, _, use, status = parse(rf"(VDD|VSS) +(\S+) +[0-9]+ +({NUMBER}) +\S+ \S+ +({NUMBER})% +(ok|MISS) ",
                                           line, f"{folder}/current_density.rpt")
        items.append((f"{net}/{layer}", "pass" if status == "ok" else "fail", f"{use} %"))
    if "could not run" in verdict:
        return {"current_density": ("error", [], {})}
    if not items:
        raise Unread(f"{folder}/current_density.rpt: no rows")
    return {"current_density": ("fail" if "FAIL" in verdict else "pass", items, {})}


def read_source(path):
    if path.is_file():
        return read_log(path)
    if (path / "report.json").is_file():
        return read_report(path)
    if (path / "current_density.rpt").is_file():
        return read_own_checks(path)
    raise Unread(f"{path}: no report.json, sign-off log or own-check report")


def parse(pattern, text, where):
    found = re.match(pattern, text)
    if not found:
        raise Unread(f"{where}: cannot read '{text}'")
    return found.groups()


def signed(value, unit):
    return f"{'+' if value >= 0 else '−'}{abs(value):.3f} {unit}"


# Class readers: items of one check in, (count, worst) out. Worst is None where the
# source printed no figure.
def slack(prefixes):
    def read(items, figures, where):
        count, worst = 0, None
        for name, status, text in items:
            if not name.startswith(prefixes):
                continue
            value, = parse(rf"({NUMBER}) ns \(at least 0\)", text, where)
            missed = re.search(r"; ([0-9]+) of [0-9]+ endpoints miss", text)
            count = max(count, int(missed.group(1)) if missed else 0)
            worst = float(value) if worst is None else min(worst, float(value))
        return count, None if worst is None else f"worst {signed(worst, 'ns')}"
    return read


def over_limit(prefixes, pattern, show_kind=False):
    """Items of the form 'N pins over; worst PIN V UNIT (at most L)' and alike."""
    def read(items, figures, where):
        counts, worst = {}, None
        for name, status, text in items:
            kind = name.split("/")[0]
            if not name.startswith(prefixes):
                continue
            count, value, unit, limit = parse(pattern, text, where)
            counts[kind] = max(counts.get(kind, 0), int(count or 0))
            ratio = float(value) / float(limit)
            if worst is None or ratio > worst[0]:
                figure = " ".join(word for word in (kind if show_kind else "", value, unit) if word)
                worst = (ratio, f"worst {figure}, limit {limit}")
        return sum(counts.values()), worst and worst[1]
    return read


PINS_OVER = rf"([0-9]+) pins over; worst \S+ ({NUMBER}) ?(ns|fF|) \(at most ({NUMBER})\)"
CLOCK_PINS = rf"({NUMBER}) (ps) \(at most ({NUMBER})\), \S+; ([0-9]+) of [0-9]+ pins over"
PORT_SKEW = rf"({NUMBER}) (ns) \(at most ({NUMBER})\), .*; ([0-9]+) of [0-9]+ port registers over"


def clock_pins(items, figures, where):
    count, worst = 0, None
    for name, status, text in items:
        if name.startswith("slew/"):
            value, unit, limit, over = parse(CLOCK_PINS, text, where)
            count = max(count, int(over))
            if worst is None or float(value) > worst[0]:
                worst = (float(value), f"worst {value} ps, limit {limit}")
    return count, worst and worst[1]


def port_budgets(items, figures, where):
    count, worst, delays = 0, None, 0
    for name, status, text in items:
        if name.startswith("port_skew/"):
            value, unit, limit, over = parse(PORT_SKEW, text, where)
            count = max(count, int(over))
            if worst is None or float(value) / float(limit) > worst[0]:
                worst = (float(value) / float(limit), f"worst skew {float(value):.3f} ns, limit {limit}")
        elif name.startswith(("input_delay/", "output_delay/")) and status != "pass":
            delays += 1
    return count + delays, worst and worst[1]


def antennas(items, figures, where):
    for name, status, text in items:
        if name == "nets":
            count, ratio, limit = parse(rf"([0-9]+) nets break an antenna rule(?:: \S+ on \S+ at \S+ "
                                        rf"\(ratio ({NUMBER}), at most ({NUMBER})\))?", text, where)
            return int(count), ratio and f"worst ratio {ratio}, limit {float(limit):g}"
    raise Unread(f"{where}: no item 'nets'")


def gds_differs(items, where):
    """Shapes and cells of the database missing from the GDS, when the GDS is stale."""
    parts = []
    for name, status, text in items:
        if name in ("gds/wires", "gds/cells") and status != "pass":
            count, = parse(r"([0-9]+) ", text, where)
            parts.append(f"{count} {'shapes' if name == 'gds/wires' else 'cells'}")
    return parts


def drc(items, figures, where):
    stale = gds_differs(items, where)
    markers = figures.get("drc_violations")
    if markers is None:
        count = sum(1 for name, status, text in items if status != "pass" and name == "deck")
    else:
        count = int(markers)
    shown = f"GDS older than the database, {' and '.join(stale)} differ" if stale else None
    return count, shown


def lvs(items, figures, where):
    stale = gds_differs(items, where)
    faults = 0
    for name, status, text in items:
        if name in ("opens", "shorts", "ports", "devices", "cell_pins") or name.startswith("macro/"):
            count, = parse(r"([0-9]+) ", text, where)
            faults += int(count)
        elif name == "compare" and status != "pass":
            return None, f"not compared, GDS older than the database, {' and '.join(stale)} differ"
    return faults, None


def ir_drop(items, figures, where):
    count, worst = 0, None
    for name, status, text in items:
        if name.startswith("drop/"):
            value, limit = parse(rf"({NUMBER}) % \(at most ({NUMBER})\)", text, where)
            count += float(value) > float(limit)
            if worst is None or float(value) > worst[0]:
                worst = (float(value), f"worst {float(value):.2f}%, limit {limit}%")
    return count, worst and worst[1]


def current_density(items, figures, where):
    count, worst = 0, None
    for name, status, text in items:
        use, = parse(rf"({NUMBER}) %", text, where)
        count += status != "pass"
        worst = max(worst or 0.0, float(use))
    return count, None if worst is None else f"worst {worst:.1f}% of the limit"


CLASSES = [
    ("setup (endpoints, worst slack)", "slack", slack(("setup/", "output_setup/", "recovery/"))),
    ("hold (endpoints, worst slack)", "slack", slack(("hold/", "output_hold/", "removal/"))),
    ("max slew (pins)", "electrical", over_limit(("slew/",), PINS_OVER)),
    ("capacitance and fanout (pins)", "electrical", over_limit(("capacitance/", "fanout/"), PINS_OVER, show_kind=True)),
    ("clock-pin slew, typical (pins)", "clocks", clock_pins),
    ("port budgets (port registers over the skew limit)", "clocks", port_budgets),
    ("antennas (nets)", "antenna", antennas),
    ("DRC (kit deck markers)", "drc", drc),
    ("LVS (faults)", "lvs", lvs),
    ("IR drop (rails over)", "ir", ir_drop),
    ("current density (layers over)", "current_density", current_density),
]


def cell(checks, check, reader, where):
    if check not in checks:
        return "not judged"
    status, items, figures = checks[check]
    if status == "error" and not items:
        return "could not run"
    # A pending row that fails only because nothing fails under it is bookkeeping.
    items = [item for item in items if not item[0].startswith("pending/")]
    if not items:
        return "0"
    count, worst = reader(items, figures, f"{where}: {check}")
    if count is None:
        return worst
    return f"{count} ({worst})" if worst else str(count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LABEL=SOURCE[+SOURCE]",
                        help="a sign-off folder, a sign-off console log or an own-checks folder; "
                        "a later source replaces an earlier one's checks")
    arguments = parser.parse_args()

    columns = []
    try:
        for run in arguments.runs:
            label, _, sources = run.partition("=")
            if not label or not sources:
                parser.error(f"'{run}' is not LABEL=SOURCE")
            checks = {}
            for source in sources.split("+"):
                checks.update(read_source(Path(source)))
            columns.append((label, sources, checks))
        rows = [[name] + [cell(checks, check, reader, sources) for label, sources, checks in columns]
                for name, check, reader in CLASSES]
    except (Unread, OSError, KeyError, ValueError) as error:
        sys.exit(f"burn_down: {error}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [["Class"] + [label for label, _, _ in columns]] + rows:
        print("\n".join(f"   {'*' if number == 0 else ' '} - {text}" for number, text in enumerate(row)))


if __name__ == "__main__":
    main()
