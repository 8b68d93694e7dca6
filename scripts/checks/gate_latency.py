#!/usr/bin/env python3
"""The testbench's workload run on the final netlist, which checks the cycle of every report beat."""

import argparse
import os
import re
import sys

from checklib import finish, main_of, run_logged, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="cell and SRAM models, comma-separated")
    parser.add_argument("--library", action="append", default=[], help="folders of macro models")
    parser.add_argument("--bench", default="tb/pagosa_acq_tb.sv")
    parser.add_argument("--plusarg", action="append", default=[], help="added to the workload run")
    parser.add_argument("--period-ns", default="8.333")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    for path in (options.netlist, options.bench):
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")

    # Cells come from Liberty with no delay, as in sign-off's gate simulation. FUNCTIONAL
    # selects the kit's SRAM models without timing checks.
    build = f"{options.out}/gate_latency.obj"
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-j", "4", "--top-module", "pagosa_acq_tb",
                       "--Mdir", build, "-o", "gate_latency", f"-I{os.path.dirname(options.bench)}",
                       options.bench, options.netlist, *options.models.split(",")]
    for folder in options.library:
        compile_command += ["-y", folder]

    # A random start, so that the run relies on the resets as the silicon will.
    run_command = [f"{build}/gate_latency", "+verilator+rand+reset+2", "+verilator+seed+1",
                   "+test=workload", *options.plusarg, f"+period_ns={options.period_ns}"]
    run_logged([compile_command], f"{options.out}/gate_latency.build.log", options.timeout)
    log_path = f"{options.out}/gate_latency.log"
    output = run_logged([run_command], log_path, options.timeout, judged=True)

    # Verilator closes the run with lines of its own, which start with a dash.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not failures
    figures = re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M)

    rows = [(name, value) for name, value in figures]
    text = [f"Workload run of {options.bench} on {options.netlist}, clk at {options.period_ns} ns",
            f"Log: {log_path}", ""]
    if rows:
        text += table(("Figure", "Cycles"), rows) + [""]
    text += failures[:20] or [lines[-1] if lines else "the run printed nothing"]
    return finish("gate_latency", options.out, text, 0 if passed else 1)


if __name__ == "__main__":
    main_of("gate_latency", main)
