#!/usr/bin/env python3
"""Main figures of two or more sign-off runs side by side, as a reStructuredText table."""

import argparse
import json
import sys

FIGURES = [
    ("die_area_um2", "die (µm²)", "{:,.0f}"),
    ("die_width_um", "die width (µm)", "{:,.2f}"),
    ("die_height_um", "die height (µm)", "{:,.2f}"),
    ("core_area_um2", "core (µm²)", "{:,.0f}"),
    ("utilisation_pct", "routed utilization (%)", "{:.1f}"),
    ("cell_area_um2", "cell area routed (µm²)", "{:,.0f}"),
    ("placed_cells", "placed cells", "{:,.0f}"),
    ("registers", "registers", "{:,.0f}"),
    ("wire_length_um", "wire length (µm)", "{:,.0f}"),
    ("wire_length_Metal1_um", "  Metal1", "{:,.0f}"),
    ("wire_length_Metal2_um", "  Metal2", "{:,.0f}"),
    ("wire_length_Metal3_um", "  Metal3", "{:,.0f}"),
    ("wire_length_Metal4_um", "  Metal4", "{:,.0f}"),
    ("wire_length_Metal5_um", "  Metal5", "{:,.0f}"),
    ("setup_slack_func_slow_1p08V_125C_ns", "setup, func, slow (ns)", "{:+.3f}"),
    ("setup_slack_func_typ_1p20V_25C_ns", "setup, func, typical (ns)", "{:+.3f}"),
    ("setup_slack_func_fast_1p32V_m40C_ns", "setup, func, fast (ns)", "{:+.3f}"),
    ("hold_slack_func_slow_1p08V_125C_ns", "hold, func, slow (ns)", "{:+.3f}"),
    ("hold_slack_func_typ_1p20V_25C_ns", "hold, func, typical (ns)", "{:+.3f}"),
    ("hold_slack_func_fast_1p32V_m40C_ns", "hold, func, fast (ns)", "{:+.3f}"),
    ("setup_slack_shift_slow_1p08V_125C_ns", "setup, shift, slow (ns)", "{:+.3f}"),
    ("hold_slack_shift_fast_1p32V_m40C_ns", "hold, shift, fast (ns)", "{:+.3f}"),
    ("port_skew_ns", "port skew (ns)", "{:.3f}"),
    ("clock_latency_ns", "clock insertion (ns)", "{:.3f}"),
    ("clock_skew_ns", "clock skew (ns)", "{:.3f}"),
    ("clock_slew_ps", "clock-pin slew (ps)", "{:.1f}"),
    ("power_mw", "power (mW)", "{:.2f}"),
    ("clock_power_mw", "  clock network", "{:.2f}"),
    ("sequential_power_mw", "  registers", "{:.2f}"),
    ("combinational_power_mw", "  logic", "{:.2f}"),
    ("macro_power_mw", "  SRAM macros", "{:.2f}"),
    ("ir_drop_pct", "IR drop, worst rail (%)", "{:.3f}"),
    ("drc_violations", "DRC markers", "{:.0f}"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=path/to/report.json")
    args = parser.parse_args()
    labels, runs = [], []
    for entry in args.reports:
        label, _, path = entry.partition("=")
        with open(path) as handle:
            runs.append(json.load(handle)["figures"])
        labels.append(label)
    missing = [key for key, _, _ in FIGURES if all(key not in run for run in runs)]
    if missing:
        sys.exit(f"no run has {', '.join(missing)}")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Figure")
    for label in labels:
        print(f"     - {label}")
    for key, name, form in FIGURES:
        print(f"   * - {name.strip() if not name.startswith('  ') else '… ' + name.strip()}")
        for run in runs:
            value = run.get(key)
            print(f"     - {form.format(value) if isinstance(value, (int, float)) else '—'}")


if __name__ == "__main__":
    main()
