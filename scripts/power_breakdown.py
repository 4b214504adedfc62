#!/usr/bin/env python3
"""Power of a sign-off power run by class, by unit and by register group, with each register's clock
and data activity. Usage: power_breakdown.py RUN_FOLDER [--groups N]"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run")
parser.add_argument("--groups", type=int, default=40)
parser.add_argument("--period-ns", type=float, default=1.0)
args = parser.parse_args()

run = Path(args.run)
table = run / "power" / "instances.tsv"
activity_file = run / "activity" / "activity.tcl"
for path in (table, activity_file):
    if not path.is_file():
        sys.exit(f"missing: {path}")

# activity of each pin, in transitions per second and the share of time high
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
unread = 0
for line in activity_file.read_text().splitlines():
    match = pattern.match(line)
    if not match:
        unread += line.startswith('set "::so::activity')
        continue
    name = match.group(1).replace("\\", "")
    activity[name] = (float(match.group(2)), float(match.group(3)))
if unread:
    sys.exit(f"{activity_file}: {unread} lines not read")

edges_per_s = 1e9 / args.period_ns


def clock_class(name, cell):
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith("ICG") or name.startswith(("clkbuf_", "sram_clock_buffer", "clkload")):
        return "clock"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    if cell.startswith(("FILL", "DECAP", "TAP")):
        return "fill"
    return "combinational"


def group_of(name):
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def tree_level(name):
    match = re.match(r"clkbuf_(leaf|\d+)_", name)
    if match:
        return "leaf" if match.group(1) == "leaf" else f"level {match.group(1)}"
    if name.startswith("sram_clock_buffer"):
        return "sram branch"
    return "other"


by_class = defaultdict(float)
by_unit = defaultdict(lambda: [0, 0.0])
groups = defaultdict(lambda: {"count": 0, "power": 0.0, "clock": 0.0, "change": 0.0})
tree = defaultdict(lambda: [0, 0.0])
gates = []
rows = 0
with open(table) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit(f"{table}: unexpected header {header}")
    for line in stream:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        rows += 1
        power = float(total)
        kind = clock_class(name, cell)
        by_class[kind] += power
        if kind == "clock":
            level = "gate" if cell.startswith("ICG") else tree_level(name)
            tree[level][0] += 1
            tree[level][1] += power
            if cell.startswith("ICG"):
                enable = activity.get(f"{name}.ENA", (0.0, 0.0))[1]
                gates.append((power, name, enable))
        if kind == "register":
            unit = name.split(".")[0]
            by_unit[unit][0] += 1
            by_unit[unit][1] += power
            clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2 / edges_per_s
            output = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0] / edges_per_s
            group = groups[group_of(name)]
            group["count"] += 1
            group["power"] += power
            group["clock"] += clock
            group["change"] += output

mw = 1e3
print(f"{table}: {rows} instances")
print("\nclass                 mW")
for kind in ("sram", "clock", "register", "combinational", "fill"):
    print(f"{kind:16s} {by_class[kind] * mw:8.3f}")
print(f"{'total':16s} {sum(by_class.values()) * mw:8.3f}")

print("\nregisters by unit    count       mW")
for unit, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
    print(f"{unit:18s} {count:7d} {power * mw:8.3f}")

print("\nclock tree           count       mW")
for level, (count, power) in sorted(tree.items()):
    print(f"{level:18s} {count:7d} {power * mw:8.3f}")

print("\nclock gates: enable high share, mW")
for power, name, enable in sorted(gates, reverse=True):
    print(f"  {name:60s} {enable:6.3f} {power * mw:7.4f}")

# Clocked share: edges reaching the register per cycle; changed share: output changes per cycle.
every = [group for group in groups.values() if group["clock"] / group["count"] > 0.99]
print(f"\nregisters clocked in every cycle: {sum(g['count'] for g in every)} of "
      f"{sum(g['count'] for g in groups.values())}, "
      f"{sum(g['power'] for g in every) * mw:.3f} of {sum(g['power'] for g in groups.values()) * mw:.3f} mW")
print(f"\nregister groups by power (top {args.groups})")
print(f"{'group':58s} {'bits':>5s} {'clocked':>8s} {'changed':>8s} {'mW':>8s}")
for name, group in sorted(groups.items(), key=lambda item: -item[1]["power"])[: args.groups]:
    count = group["count"]
    print(f"{name:58s} {count:5d} {group['clock'] / count:8.3f} {group['change'] / count:8.3f} {group['power'] * mw:8.3f}")
