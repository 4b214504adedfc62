#!/usr/bin/env python3
"""Before-and-after table of an ECO level against its released level, from both sign-off reports.

Usage: python3 scripts/eco_compare.py RELEASED/report.json ECO/report.json
Prints an RST list table. Fails when a report or one of its figures is missing.
"""

import json
import sys

ROWS = [("setup_slack_func_SS_ns", "setup, func, SS", "ps", 1000),
        ("setup_slack_func_FF_ns", "setup, func, FF", "ps", 1000),
        ("setup_slack_shift_SS_ns", "setup, shift, SS", "ps", 1000),
        ("setup_slack_shift_FF_ns", "setup, shift, FF", "ps", 1000),
        ("hold_slack_func_SS_ns", "hold, func, SS", "ps", 1000),
        ("hold_slack_func_FF_ns", "hold, func, FF", "ps", 1000),
        ("hold_slack_shift_SS_ns", "hold, shift, SS", "ps", 1000),
        ("hold_slack_shift_FF_ns", "hold, shift, FF", "ps", 1000),
        ("clock_latency_ns", "clock insertion, SS", "ps", 1000),
        ("clock_skew_ns", "clock skew", "ps", 1000),
        ("power_mw", "power on the workload", "mW", 1),
        ("leakage_power_mw", "leakage", "mW", 1),
        ("placed_cells", "placed cells (without fill)", "", 1),
        ("wire_length_um", "wire length", "um", 1),
        ("ir_drop_pct", "static IR drop", "%", 1)]


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        sys.exit(f"{path}: no figures")
    return report["figures"], report.get("verdict", "?")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, before_verdict = figures(sys.argv[1])
    after, after_verdict = figures(sys.argv[2])
    print(".. list-table::\n   :header-rows: 1\n   :widths: 40 20 20 20\n")
    print("   * - Figure\n     - Released\n     - ECO\n     - Change")
    missing = []
    for key, label, unit, scale in ROWS:
        if key not in before or key not in after:
            missing.append(key)
            continue
        old = before[key] * scale
        new = after[key] * scale
        digits = 0 if key in ("placed_cells", "wire_length_um") else 2 if unit == "%" else 1
        print(f"   * - {label}\n     - {old:,.{digits}f} {unit}\n     - {new:,.{digits}f} {unit}\n"
              f"     - {new - old:+,.{digits}f}")
    print(f"\nverdicts: released {before_verdict}, ECO {after_verdict}")
    if missing:
        sys.exit(f"figures missing from a report: {', '.join(missing)}")


if __name__ == "__main__":
    main()
