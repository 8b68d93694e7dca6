#!/usr/bin/env python3
"""No control output is X or Z once both resets have acted, in Icarus on a netlist."""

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
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    if not os.path.isfile(options.netlist):
        sys.exit(f"missing file {options.netlist}")

    # FUNCTIONAL selects the kit's SRAM models without timing checks.
    simulation = f"{options.out}/reset_xcheck.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "reset_xcheck_tb",
                       "scripts/checks/reset_xcheck_tb.sv", options.netlist, *options.models.split(",")]
    for folder in options.library:
        compile_command += ["-y", folder]
    log_path = f"{options.out}/reset_xcheck.log"
    output = run_logged([compile_command, ["vvp", "-n", simulation]], log_path, options.timeout)

    results = re.findall(r"^OUTPUT (\S+) UNKNOWN (\d+) FIRST (-?\d+)$", output, re.M)
    summary = re.search(r"^SAMPLES (\d+) FROM (\d+) RELEASE (\d+)$", output, re.M)
    if len(results) != 12 or not summary:
        sys.exit(f"the simulation gave no result for every control output, see {log_path}")

    rows, misses = [], 0
    for signal, unknown, first in results:
        status = "ok" if unknown == "0" else "MISS"
        misses += status != "ok"
        rows.append((signal, unknown, first if first != "-1" else "-", status))
    samples, start, release = summary.groups()
    lines = [f"Control outputs of {options.netlist} in Icarus, four-state, from a start of X",
             f"Both resets low from cycle 0 and released at clk cycle {release}. Outputs are sampled in the",
             f"middle of every clk cycle from cycle {start}, when both domains are in reset ({samples} samples).", ""]
    lines += table(("Output", "Samples X or Z", "First at cycle", "Status"), rows)
    return finish("reset_xcheck", options.out, lines, misses)


if __name__ == "__main__":
    main_of("reset_xcheck", main)
