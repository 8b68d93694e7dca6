#!/usr/bin/env python3
"""The REPORT_STALL bench on a netlist, every run from a random start and from all ones."""

import argparse
import os
import sys

from checklib import bench_build, bench_result, extra_bench_runs, finish, main_of, run_logged, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", default="tb/report_stall_tb.sv")
    parser.add_argument("--config", required=True, help="sign-off configuration whose extra bench gives the runs")
    parser.add_argument("--models", required=True, help="cell and SRAM models, comma-separated")
    parser.add_argument("--library", action="append", default=[], help="folders of macro models")
    parser.add_argument("--period-ns", default="8.333")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    for path in (options.netlist, options.bench, options.config):
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")
    runs = extra_bench_runs(options.config, "report_stall_tb")

    build = f"{options.out}/stall_gate.obj"
    compile_command = bench_build("report_stall_tb", build, [options.bench, options.netlist, *options.models.split(",")],
                                  options.library)
    run_logged([compile_command], f"{options.out}/stall_gate.build.log", options.timeout)

    # A run that sets its own random start keeps it, since its arguments come last.
    starts = {"random": ["+verilator+rand+reset+2", "+verilator+seed+1"], "ones": ["+verilator+rand+reset+1"]}
    rows, misses = [], 0
    for number, plusargs in enumerate(runs):
        for start, start_arguments in starts.items():
            command = [f"{build}/bench", *start_arguments, *plusargs.split(), f"+period_ns={options.period_ns}"]
            output = run_logged([command], f"{options.out}/stall_gate.{number}.{start}.log", options.timeout, judged=True)
            passed, failures, lines = bench_result(output)
            misses += not passed
            rows.append((plusargs, start,
                         "ok" if passed else "MISS: " + (failures[0] if failures else lines[-1] if lines else "no output")))

    text = [f"{options.bench} on {options.netlist}, clk at {options.period_ns} ns,",
            f"{len(runs)} runs from a random start and from all ones", ""]
    text += table(("Run", "Start", "Result"), rows)
    return finish("stall_gate", options.out, text, misses)


if __name__ == "__main__":
    main_of("stall_gate", main)
