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
    # STATUS: BUSY, the user, the report flag and REPORT_STALL (bits 4:0) and PEAK_DEPTH
    # (15:8) must be known in the first read after the resets, and REPORT_STALL clear.
    status = re.search(r"^STATUS ([01xzXZ]{32})$", output, re.M)
    if not status:
        sys.exit(f"the simulation gave no STATUS read, see {log_path}")
    word = status.group(1)[::-1]
    fields = word[0:5] + word[8:16]
    status_ok = all(bit in "01" for bit in fields) and word[4] == "0"
    misses += not status_ok
    rows.append(("STATUS[4:0], [15:8] in the first read", status.group(1)[-16:], "-", "ok" if status_ok else "MISS"))
    samples, start, release = summary.groups()
    lines = [f"Control outputs of {options.netlist} in Icarus, four-state, from a start of X",
             f"Both resets low from cycle 0 and released at clk cycle {release}. Outputs are sampled in the",
             f"middle of every clk cycle from cycle {start}, when both domains are in reset ({samples} samples).", ""]
    lines += table(("Output", "Samples X or Z", "First at cycle", "Status"), rows)
    return finish("reset_xcheck", options.out, lines, misses)


if __name__ == "__main__":
    main_of("reset_xcheck", main)
