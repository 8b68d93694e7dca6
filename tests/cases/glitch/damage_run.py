#!/usr/bin/env python3
"""Damages a copy of both glitch power runs so that every check of the report has a miss."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--zero", type=Path, required=True, help="copy of the zero-delay run, changed in place")
    parser.add_argument("--timed", type=Path, required=True, help="copy of the timed run, changed in place")
    parser.add_argument("--logs", type=Path, required=True, help="copy of the logs folder, changed in place")
    args = parser.parse_args()
    args.run = args.timed

    # Window one cycle shorter, with a bench error and no report checked
    window = args.run / "window.txt"
    text = window.read_text()
    text = re.sub(r"^cycles (\d+)$", lambda match: f"cycles {int(match.group(1)) - 1}", text, flags=re.M)
    text = re.sub(r"^bench_errors \d+$", "bench_errors 1", text, flags=re.M)
    text = re.sub(r"^reports_done \d+$", "reports_done 0", text, flags=re.M)
    window.write_text(text)

    # Two loaded nets: the first loses its activity, the second is unknown. The clock
    # toggles once more.
    loaded = []
    for line in (args.run / "dump" / "nets.tsv").read_text().splitlines():
        net, _, pins = line.partition("\t")
        if net != "clk" and any(pin.endswith(":in") and not pin.startswith("PORT:") for pin in pins.split()):
            loaded.append(net)
        if len(loaded) == 2:
            break
    rows = []
    for line in (args.run / "toggles.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == loaded[0]:
            continue
        if fields[0] == loaded[1]:
            fields[3] = "1"
        if fields[0] == "clk":
            fields[1] = str(int(fields[1]) + 1)
        rows.append("\t".join(fields))
    (args.run / "toggles.tsv").write_text("\n".join(rows) + "\n")

    # report_power's total doubled in the timed run, and one net fewer annotated in the
    # zero-delay run
    log = args.timed / "power.log"
    text = log.read_text()
    text = re.sub(r"^(Total(?:\s+\S+){3}\s+)(\S+)", lambda match: f"{match.group(1)}{2 * float(match.group(2)):.8e}",
                  text, flags=re.M)
    log.write_text(text)
    log = args.zero / "power.log"
    text = log.read_text()
    text = re.sub(r"activity set on (\d+) pins of (\d+) nets",
                  lambda match: f"activity set on {match.group(1)} pins of {int(match.group(2)) - 1} nets", text)
    log.write_text(text)
    # The timed run's log without the annotation, and with an error of the SDF reader
    log = args.logs / "simulate_timed.log"
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if not line.startswith("glitch_window: SDF annotated")]
    log.write_text("\n".join(["SDF ERROR: icarus.sdf:12: Cannot find glitch_inst_1 in scope pagosa_acq_tb.dut."] + lines) + "\n")

    print(f"damaged {args.timed}: window, clock toggles, {loaded[0]} without activity, {loaded[1]} unknown, "
          f"report_power total; {args.zero}: annotation count; {log}: SDF annotation")


if __name__ == "__main__":
    main()
