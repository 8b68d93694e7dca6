"""Report tables, logged tool and bench runs and the failure report shared by the Python checks."""

import subprocess
import sys
import tomllib


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    return ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip()
            for row in [header, ["-" * width for width in widths], *rows]]


def run_logged(commands, log_path, timeout, judged=False):
    """Runs each command into one log. A time-out ends the check, and so does a failure,
    unless the caller judges the output of the last command itself."""
    with open(log_path, "w") as log:
        for command in commands:
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            except subprocess.TimeoutExpired:
                sys.exit(f"{command[0]} ran past {timeout} s, see {log_path}")
            if run.returncode and not (judged and command is commands[-1]):
                sys.exit(f"{command[0]} failed, see {log_path}")
    return open(log_path, errors="replace").read()


def bench_build(top, build, files, libraries):
    """Verilator build of a bench, from RTL or a netlist. Cells come from Liberty with no delay,
    as in sign-off's gate simulation, and FUNCTIONAL selects the kit's SRAM models without
    timing checks."""
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-j", "4", "--top-module", top,
               "--Mdir", build, "-o", "bench", *files]
    for folder in libraries:
        command += ["-y", folder]
    return command


def bench_result(output):
    """Whether a bench run passed, its failure lines and its own lines. Verilator closes a
    run with lines of its own, which start with a dash."""
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not failures
    return passed, failures, lines


def extra_bench_runs(config, top):
    """Plusargs of each run of a sign-off configuration's extra bench."""
    with open(config, "rb") as handle:
        benches = [item for item in tomllib.load(handle).get("extra_bench", []) if item["top"] == top]
    if len(benches) != 1 or not benches[0].get("plusargs"):
        sys.exit(f"{config} has no single extra bench {top} with runs")
    return benches[0]["plusargs"]


def finish(name, folder, lines, misses, verdict=None):
    count = f"{misses} miss" if misses == 1 else f"{misses} misses"
    lines = lines + ["", verdict or (f"{name}: FAIL ({count})" if misses else f"{name}: PASS")]
    text = "\n".join(lines)
    print(text)
    with open(f"{folder}/{name}.rpt", "w") as report:
        report.write(text + "\n")
    return 1 if misses else 0


def main_of(name, main):
    """Runs main. An input that cannot be read fails the check, and the report says why."""
    folder = next((value for flag, value in zip(sys.argv, sys.argv[1:]) if flag == "--out"), ".")
    try:
        status = main()
    except SystemExit as stop:
        if not isinstance(stop.code, str):
            raise
        status = finish(name, folder, [stop.code], 1, f"{name}: FAIL (could not run)")
    sys.exit(status)
