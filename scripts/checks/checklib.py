"""Report tables, logged tool runs and the failure report shared by the Python checks."""

import subprocess
import sys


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
