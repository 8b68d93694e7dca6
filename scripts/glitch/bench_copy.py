#!/usr/bin/env python3
"""Run-time copy of the top testbench for Icarus and a netlist with cell delays."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--input-delay-ns", type=float, required=True)
    args = parser.parse_args()
    text = open(args.bench).read()

    # Icarus 13 compares strings in a case statement wrongly and takes the first item for
    # any test name, so the run selection becomes a case on true.
    selection = re.search(r"case \(test_name\)\n(.*?)endcase", text, re.S)
    if not selection:
        sys.exit(f"{args.bench}: no case on test_name")
    items = re.sub(r'^(\s*)"(\w+)":', r'\1test_name == "\2":', selection.group(1), flags=re.M)
    text = text[:selection.start()] + "case (1'b1)\n" + items + "endcase" + text[selection.end():]

    # Inputs change 1 ns after their clock's edge at the port. Behind the clock tree of the
    # timed netlist (about 1.5 to 1.8 ns at the typical corner) that is before the registers'
    # edge, so they would take the new value a cycle early. The SDC's input delays count
    # from the registers' mean clock arrival, so the copy changes inputs later, inside the
    # window of every input budget (3.3 ns and up).
    steps = re.findall(r"(task automatic (?:clk|aclk)_step\(.*?\);\n.*?@\(posedge \w+\);\n\s*)#1;", text, re.S)
    if len(steps) != 2:
        sys.exit(f"{args.bench}: expected the two step tasks with #1, found {len(steps)}")
    text = re.sub(r"(task automatic (?:clk|aclk)_step\(.*?\);\n.*?@\(posedge \w+\);\n\s*)#1;",
                  rf"\g<1>#{args.input_delay_ns};", text, flags=re.S)
    open(args.out, "w").write(text)
    print(f"{args.out}: run selection on true, inputs {args.input_delay_ns} ns after their clock edge")


if __name__ == "__main__":
    main()
