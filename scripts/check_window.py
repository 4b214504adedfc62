#!/usr/bin/env python3
import re
import sys
import tomllib

log, *configs = sys.argv[1:]
found = [line for line in open(log).read().splitlines() if line.startswith(("PASS window", "FAIL no full-rate"))]
if len(found) != 1 or not found[0].startswith("PASS"):
    sys.exit(f"{log}: no single window line: {found}")
match = re.fullmatch(r"PASS window from_ns (\S+) to_ns (\S+)", found[0])
window = (float(match.group(1)), float(match.group(2)))
print(f"full-rate window of the workload: {window[0]} to {window[1]} ns")

status = 0
for config in configs:
    power = tomllib.load(open(config, "rb")).get("power", {})
    settings = (power.get("from_ns"), power.get("to_ns"))
    if settings != window:
        print(f"{config}: window {settings} differs from the simulated one")
        status = 1
sys.exit(status)
