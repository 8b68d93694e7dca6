#!/usr/bin/env python3
"""The REPORT_STALL bench on netlists, every run from a random start and from all ones."""

import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "checks"))
from checklib import finish, main_of, run_logged, table  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlists to run, each in its own build")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration whose extra bench gives the runs")
    parser.add_argument("--models", required=True, help="cell and SRAM models, comma-separated")
    parser.add_argument("--library", action="append", default=[], help="folders of macro models")
    parser.add_argument("--period-ns", default="8.333")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    for path in [*options.netlist, options.bench]:
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")
    with open(options.config, "rb") as handle:
        benches = [item for item in tomllib.load(handle).get("extra_bench", []) if item["top"] == "report_stall_tb"]
    if len(benches) != 1:
        sys.exit(f"{options.config} has {len(benches)} extra benches report_stall_tb")
    runs = benches[0]["plusargs"]

    # Cells come from Liberty with no delay, as in sign-off's gate simulation. A run that
    # sets its own random start keeps it, since its arguments come last.
    starts = {"random": ["+verilator+rand+reset+2", "+verilator+seed+1"], "ones": ["+verilator+rand+reset+1"]}
    rows, misses = [], 0
    for index, netlist in enumerate(options.netlist):
        build = f"{options.out}/stall_gate_{index}.obj"
        compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-j", "4", "--top-module", "report_stall_tb",
                           "--Mdir", build, "-o", "bench", options.bench, netlist, *options.models.split(",")]
        for folder in options.library:
            compile_command += ["-y", folder]
        run_logged([compile_command], f"{options.out}/stall_gate_{index}.build.log", options.timeout)
        for number, plusargs in enumerate(runs):
            for start, start_arguments in starts.items():
                log_path = f"{options.out}/stall_gate_{index}.{number}.{start}.log"
                command = [f"{build}/bench", *start_arguments, *plusargs.split(), f"+period_ns={options.period_ns}"]
                output = run_logged([command], log_path, options.timeout, judged=True)
                lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
                failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
                passed = len(lines) > 1 and lines[-1].strip() == "BENCH PASS" and not failures
                misses += not passed
                rows.append((os.path.basename(netlist), plusargs, start,
                             "ok" if passed else "MISS: " + (failures[0] if failures else lines[-1] if lines else "no output")))

    text = [f"{options.bench} on {len(options.netlist)} netlists, clk at {options.period_ns} ns, "
            f"{len(runs)} runs from a random start and from all ones", ""]
    text += table(("Netlist", "Run", "Start", "Result"), rows)
    return finish("stall_gate", options.out, text, misses)


if __name__ == "__main__":
    main_of("stall_gate", main)
