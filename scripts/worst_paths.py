#!/usr/bin/env python3
"""Print the worst setup or hold endpoints of a sign-off timing table as a reStructuredText table."""

import argparse
import sys


def path_class(start, end, kind):
    if kind == "output":
        return "register to output"
    if "/" not in start:
        return "input to register"
    if end.endswith("/SI"):
        return "scan shift into register"
    if "u_ram" in end or "fakeram" in end:
        return "register to SRAM"
    if "u_ram" in start or "fakeram" in start:
        return "SRAM to register"
    return "register to register"


# the classes of path that limit the clock, by the names of their ends
def unit_class(start, end):
    if start.startswith("bus_in_"):
        return "bus, pin to register"
    if end.startswith("bus_out_"):
        return "bus, register to pin"
    if "u_macro/" in end:
        return "into the SRAMs"
    if "u_macro/" in start:
        return "SRAM reads"
    if "bin" in start.split("/")[0]:
        return "radius bin"
    if "u_hfilt." in end and "coeff" in start:
        return "row pass, coefficient select and products"
    if end.startswith("u_hfilt."):
        return "row pass, other"
    if end.startswith("u_vfilt.sum"):
        return "column pass, sums"
    if end.startswith("u_vfilt."):
        return "column pass, other"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    parser.add_argument("check", choices=["setup", "hold"])
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--classes", action="store_true", help="the worst endpoint of each class of path instead")
    args = parser.parse_args()

    rows = []
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"unexpected slack row: {line.strip()}")
            _, _, check, _, slack, end, start = fields
            kind = "register"
            if check.startswith("output "):
                check = check.split()[1]
                kind = "output"
            if check not in ("setup", "hold"):
                sys.exit(f"unexpected check in slack row: {line.strip()}")
            if check == args.check:
                rows.append((float(slack), start, end, path_class(start, end, kind)))

    if len(rows) < args.count:
        sys.exit(f"only {len(rows)} {args.check} rows in {args.table}")

    rows.sort()
    if args.classes:
        worst = {}
        for slack, start, end, _ in rows:
            worst.setdefault(unit_class(start, end), (slack, start, end, unit_class(start, end)))
        rows = sorted(worst.values())
        args.count = len(rows)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Start")
    print("     - End")
    print("     - Class")
    print("     - Slack (ps)")
    for slack, start, end, kind in rows[:args.count]:
        print(f"   * - ``{start}``")
        print(f"     - ``{end}``")
        print(f"     - {kind}")
        print(f"     - {slack * 1000:+.1f}")


if __name__ == "__main__":
    main()
