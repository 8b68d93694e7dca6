#!/usr/bin/env python3
"""Hand-written mutants of STATUS.REPORT_STALL, each run against report_stall_tb."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

from checklib import bench_build, bench_result, extra_bench_runs

REPORT = "rtl/acq_report_out.sv"
REGISTERS = "rtl/acq_axil_regs.sv"
TOP = "rtl/pagosa_acq.sv"

STALL_CONDITION = r"tvalid_q && !m_axis_tready\)"
STATUS_STALL = r"3'd0, status_stall, status_report"

# name: list of (file, pattern, replacement); every pattern must match
MUTANTS = {
    "tvalid_inverted": [(REPORT, STALL_CONDITION, r"!tvalid_q && !m_axis_tready)")],
    "tready_inverted": [(REPORT, STALL_CONDITION, r"tvalid_q && m_axis_tready)")],
    "tvalid_stuck_1": [(REPORT, STALL_CONDITION, r"1'b1 && !m_axis_tready)")],
    "tvalid_stuck_0": [(REPORT, STALL_CONDITION, r"1'b0 && !m_axis_tready)")],
    "tready_term_stuck_1": [(REPORT, STALL_CONDITION, r"tvalid_q && 1'b1)")],
    "tready_term_stuck_0": [(REPORT, STALL_CONDITION, r"tvalid_q && 1'b0)")],
    "not_sticky": [(REPORT, r"end else if \(tvalid_q && !m_axis_tready\) begin\n(\s*)stall_q <= 1'b1;",
                    r"end else begin\n\1stall_q <= tvalid_q && !m_axis_tready;")],
    "cleared_on_accept": [(REPORT, r"(\n(\s*)stall_q <= 1'b1;\n(\s*)end)",
                           r"\1 else if (tvalid_q && m_axis_tready) begin\n\2stall_q <= 1'b0;\n\3end")],
    "set_one_edge_late": [
        (REPORT, r"(logic\s+stall_q;\n)", r"\1  logic late_q;\n"),
        (REPORT, r"(if \(!rst_n\) begin\n(\s*)stall_q <= 1'b0;)", r"\1\n\2late_q <= 1'b0;"),
        (REPORT, r"end else if \(tvalid_q && !m_axis_tready\) begin\n(\s*)stall_q <= 1'b1;",
         r"end else begin\n\1late_q <= tvalid_q && !m_axis_tready;\n\1if (late_q) stall_q <= 1'b1;"),
    ],
    "shown_at_stall_edge": [(REPORT, r"assign report_stall\s*= stall_q;",
                             r"assign report_stall = stall_q | (tvalid_q && !m_axis_tready);")],
    "no_reset": [(REPORT, r"(if \(!rst_n\) begin\n\s*)stall_q <= 1'b0;", r"\1stall_q <= stall_q;")],
    "reset_to_1": [(REPORT, r"(if \(!rst_n\) begin\n\s*)stall_q <= 1'b0;", r"\1stall_q <= 1'b1;")],
    "register_reset": [
        (REPORT, r"(input\s+logic\s+rst_n,\n)", r"\1  input  logic stall_rst_n,\n"),
        (REPORT, r"always_ff @\(posedge clk or negedge rst_n\) begin\n(\s*)if \(!rst_n\) begin\n(\s*)stall_q <= 1'b0;",
         r"always_ff @(posedge clk or negedge stall_rst_n) begin\n\1if (!stall_rst_n) begin\n\2stall_q <= 1'b0;"),
        (TOP, r"(u_report \(\n\s*\.clk\s*\(clk\),\n)", r"\1    .stall_rst_n (register_rst_n),\n"),
    ],
    "read_from_report_bit": [(REGISTERS, STATUS_STALL, r"3'd0, status_report, status_report")],
    "read_with_report_bit": [(REGISTERS, STATUS_STALL, r"3'd0, status_stall | status_report, status_report")],
    "read_stuck_0": [(REGISTERS, STATUS_STALL, r"3'd0, 1'b0, status_report")],
    "read_stuck_1": [(REGISTERS, STATUS_STALL, r"3'd0, 1'b1, status_report")],
    "read_at_bit_5": [(REGISTERS, STATUS_STALL, r"2'd0, status_stall, 1'b0, status_report")],
    "read_at_every_address": [(REGISTERS, r"(\n\s*endcase\n)", r"\1    register_value[4] = register_value[4] | status_stall;\n")],
    "read_at_short_count": [
        (REGISTERS, STATUS_STALL, r"3'd0, 1'b0, status_report"),
        (REGISTERS, r"\{16'd0, short_count\}", r"{15'd0, status_stall, short_count}"),
    ],
}


def design_files(folder):
    with open(os.path.join(folder, "design.json")) as handle:
        return json.load(handle)["files"]


# The design description and its RTL, with the mutant's edits
def apply_mutant(source, folder, edits):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for path in ["design.json", *design_files(source)]:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(os.path.join(source, path), target)
    for path, pattern, replacement in edits:
        full_path = os.path.join(folder, path)
        with open(full_path) as handle:
            text = handle.read()
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            sys.exit(f"pattern {pattern!r} matches nothing in {path}")
        with open(full_path, "w") as handle:
            handle.write(text)


def build(folder, objects, log_path, bench, models, libraries):
    # A build folder left from an earlier run could hold an older mutant's model.
    if os.path.exists(objects):
        shutil.rmtree(objects)
    files = [os.path.join(folder, name) for name in design_files(folder)]
    command = bench_build("report_stall_tb", objects, [bench, *files, *models], libraries)
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run_bench(binary, runs, period_ns, timeout, log_path, stop_on_failure):
    failed = []
    with open(log_path, "w") as log:
        for plusargs in runs:
            command = [binary, *plusargs.split(), f"+period_ns={period_ns}"]
            log.write(f"$ {' '.join(command)}\n")
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
                output = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                output = "timeout\n"
            log.write(output)
            if not bench_result(output)[0]:
                failed.append(plusargs)
                if stop_on_failure:
                    break
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder with design.json and the RTL that it names")
    parser.add_argument("--bench", default="tb/report_stall_tb.sv")
    parser.add_argument("--config", required=True, help="sign-off configuration whose extra bench gives the runs")
    parser.add_argument("--models", required=True, help="clock gate and SRAM models, comma-separated")
    parser.add_argument("--library", action="append", default=[], help="folders of macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", action="append", default=[],
                        help="clk periods of the unmutated design's runs; the mutants run at the first")
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--only", action="append", default=[], help="mutant names to run")
    parser.add_argument("--jobs", type=int, default=3, help="mutants built and run at once")
    options = parser.parse_args()

    runs = extra_bench_runs(options.config, "report_stall_tb")
    os.makedirs(options.work, exist_ok=True)
    source = os.path.abspath(options.source)
    bench = os.path.abspath(options.bench)
    models = [os.path.abspath(path) for path in options.models.split(",")]
    libraries = [os.path.abspath(path) for path in options.library]

    # the design as given must pass every run at every period
    periods = options.period_ns or ["8.333"]
    objects = os.path.join(options.work, "original.obj")
    if not build(source, objects, os.path.join(options.work, "original.build.log"), bench, models, libraries):
        sys.exit("the unmutated design does not build")
    original_failed = False
    for period in periods:
        start = time.time()
        failed = run_bench(os.path.join(objects, "bench"), runs, period, options.timeout,
                           os.path.join(options.work, f"original_{period}.log"), stop_on_failure=False)
        verdict = "PASS" if not failed else "FAIL " + ", ".join(failed)
        print(f"{'original at ' + period + ' ns':24} {verdict} ({time.time() - start:.0f} s)", flush=True)
        original_failed |= bool(failed)
    if original_failed:
        sys.exit(1)

    # every substitution is checked before any build
    names = options.only or list(MUTANTS)
    for name in names:
        apply_mutant(source, os.path.join(options.work, name), MUTANTS[name])

    def judge(name):
        start = time.time()
        folder = os.path.join(options.work, name)
        objects = folder + ".obj"
        if not build(folder, objects, folder + ".build.log", bench, models, libraries):
            return name, None, time.time() - start
        failed = run_bench(os.path.join(objects, "bench"), runs, periods[0], options.timeout,
                           folder + ".log", stop_on_failure=True)
        return name, failed, time.time() - start

    survivors = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for name, failed, seconds in pool.map(judge, names):
            if failed is None:
                sys.exit(f"mutant {name} does not build, see {os.path.join(options.work, name)}.build.log")
            verdict = f"caught by {failed[0]}" if failed else "SURVIVED"
            print(f"{name:24} {verdict} ({seconds:.0f} s)", flush=True)
            if not failed:
                survivors.append(name)

    print(f"{len(names) - len(survivors)} of {len(names)} mutants caught")
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
