#!/usr/bin/env python3
"""The testbench's workload run on the final netlist, which checks the cycle of every report beat."""

import argparse
import os
import re
import sys

from checklib import bench_build, bench_result, finish, main_of, run_logged, table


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

    build = f"{options.out}/gate_latency.obj"
    compile_command = bench_build("pagosa_acq_tb", build, [f"-I{os.path.dirname(options.bench)}", options.bench,
                                                           options.netlist, *options.models.split(",")], options.library)

    # A random start, so that the run relies on the resets as the silicon will.
    run_command = [f"{build}/bench", "+verilator+rand+reset+2", "+verilator+seed+1",
                   "+test=workload", *options.plusarg, f"+period_ns={options.period_ns}"]
    run_logged([compile_command], f"{options.out}/gate_latency.build.log", options.timeout)
    log_path = f"{options.out}/gate_latency.log"
    output = run_logged([run_command], log_path, options.timeout, judged=True)

    passed, failures, lines = bench_result(output)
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
