import argparse
import bisect
import gzip
import re
import sys

# The limit is derived at the slew that the repair stage works to, 20% under Liberty's, so that a
# net at the limit with the weakest driver needs no further repair.
SLEW_MARGIN = 0.20

# routed wire per load, 90th percentile on nets of fanout 16 to 31 in the 1.0 GHz layout
WIRE_PER_LOAD_UM = 2.5

# weakest drivers that the flow can leave on each class of net, and the load pins seen on it
CLASSES = [
    ("radius bin",
     ["SDFHx1_ASAP7_75t_L/QN", "INVx1_ASAP7_75t_L/Y", "BUFx2_ASAP7_75t_L/Y"],
     ["AND2x2_ASAP7_75t_L/B", "AO21x1_ASAP7_75t_L/B", "OR2x2_ASAP7_75t_L/B", "AO32x1_ASAP7_75t_L/B1",
      "INVx1_ASAP7_75t_L/A"]),
    ("coefficient select",
     ["SDFHx1_ASAP7_75t_L/QN", "INVx1_ASAP7_75t_L/Y", "BUFx2_ASAP7_75t_L/Y"],
     ["AO32x1_ASAP7_75t_L/A1", "AO32x1_ASAP7_75t_L/B2", "SDFHx1_ASAP7_75t_L/SI", "INVx1_ASAP7_75t_L/A"]),
    ("scan enable",
     ["INVx1_ASAP7_75t_L/Y", "BUFx2_ASAP7_75t_L/Y"],
     ["SDFHx1_ASAP7_75t_L/SE", "SDFLx1_ASAP7_75t_L/SE"]),
    ("clock-gate enable",
     ["NOR2x1_ASAP7_75t_L/Y", "AND3x1_ASAP7_75t_L/Y", "OR3x1_ASAP7_75t_L/Y", "INVx1_ASAP7_75t_L/Y",
      "SDFHx1_ASAP7_75t_L/QN"],
     ["ICGx1_ASAP7_75t_L/ENA", "AO222x2_ASAP7_75t_L/A2", "INVx1_ASAP7_75t_L/A"]),
]


def fail(message):
    sys.exit(f"fanout_limit: {message}")


def block(text, header):
    match = re.search(header + r"\s*\{", text)
    if not match:
        return None
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, match.end()):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[match.end():brace.start()]
    return None


def number(text, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*([-+.\deE]+)", text)
    return float(match.group(1)) if match else None


def numbers(text):
    return [float(value) for value in re.sub(r'[",\\\s]+', " ", text).split()]


def read_library(path, wanted):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
    except (OSError, EOFError) as error:
        fail(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    time_unit = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
    cap_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
    if not time_unit or not cap_unit:
        fail(f"{path}: no time or capacitance unit")
    time_scale = 1000.0 if time_unit.group(1) == "ns" else 1.0
    cap_scale = 1000.0 if cap_unit.group(1).lower() == "pf" else 1.0
    first_cell = re.search(r"\bcell\s*\(", text)
    default_slew = number(text[:first_cell.start() if first_cell else len(text)], "default_max_transition")

    pins = {}
    for key in wanted:
        cell, pin = key.split("/")
        body = block(text, r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)")
        if body is None:
            continue
        pin_body = block(body, r"pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)")
        if pin_body is None:
            fail(f"{path}: {cell} has no pin {pin}")
        tables = []
        for table in re.finditer(r"(?:rise|fall)_transition\s*\([^)]*\)\s*\{([^}]*)\}", pin_body):
            index_1 = re.search(r"index_1\s*\(([^)]*)\)", table.group(1))
            index_2 = re.search(r"index_2\s*\(([^)]*)\)", table.group(1))
            values = re.search(r"values\s*\(([^)]*)\)", table.group(1))
            if not (index_1 and index_2 and values):
                fail(f"{path}: {key} has a transition table without its indices or values")
            slews = [value * time_scale for value in numbers(index_1.group(1))]
            loads = [value * cap_scale for value in numbers(index_2.group(1))]
            grid = [value * time_scale for value in numbers(values.group(1))]
            if len(grid) != len(slews) * len(loads):
                fail(f"{path}: {key} has a transition table of the wrong size")
            rows = [grid[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
            tables.append((slews, loads, rows))
        max_slew = number(pin_body, "max_transition")
        if max_slew is None:
            max_slew = default_slew
        max_cap = number(pin_body, "max_capacitance")
        pins[key] = {
            "cap": (number(pin_body, "capacitance") or 0.0) * cap_scale,
            "max_slew": max_slew * time_scale if max_slew is not None else None,
            "max_cap": max_cap * cap_scale if max_cap is not None else None,
            "tables": tables,
        }
    return pins


def interpolate(axis, value):
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def transition(pin, input_slew, load):
    worst = 0.0
    for slews, loads, rows in pin["tables"]:
        row, row_fraction = interpolate(slews, input_slew)
        column, column_fraction = interpolate(loads, load)
        low = rows[row][column] + column_fraction * (rows[row][column + 1] - rows[row][column])
        high = rows[row + 1][column] + column_fraction * (rows[row + 1][column + 1] - rows[row + 1][column])
        worst = max(worst, low + row_fraction * (high - low))
    return worst


# The driver's own input is taken at the same slew, so that a tree of such nets stays within it.
def largest_fanout(driver, per_load, slew):
    fanout = 0
    while fanout < 1000:
        load = (fanout + 1) * per_load
        if transition(driver, slew, load) > slew or (driver["max_cap"] and load > driver["max_cap"]):
            break
        fanout += 1
    return fanout


def main():
    parser = argparse.ArgumentParser(description="fanout limit from the slow corner's slew limit")
    parser.add_argument("--rc", required=True, help="the platform's wire parasitics (setRC.tcl)")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the slow corner")
    options = parser.parse_args()

    try:
        with open(options.rc) as channel:
            rc = channel.read()
    except OSError as error:
        fail(f"{options.rc}: {error}")
    match = re.search(r"set_wire_rc\s+-signal\b[^\n]*-capacitance\s+([-+.\deE]+)", rc)
    if not match:
        fail(f"{options.rc}: no signal wire capacitance")
    wire_cap = float(match.group(1))

    wanted = {key for _, drivers, loads in CLASSES for key in drivers + loads}
    pins = {}
    for path in options.liberty:
        for key, pin in read_library(path, wanted).items():
            pins.setdefault(key, pin)
    missing = sorted(wanted - pins.keys())
    if missing:
        fail("not in any Liberty file: " + ", ".join(missing))
    for _, drivers, _ in CLASSES:
        for key in drivers:
            if not pins[key]["tables"]:
                fail(f"{key} has no transition table")

    limits = [pins[key]["max_slew"] for _, drivers, loads in CLASSES for key in drivers + loads]
    if None in limits:
        fail("a pin has no max_transition and its library no default")
    slew_limit = min(limits)
    target = slew_limit * (1.0 - SLEW_MARGIN)
    wire = WIRE_PER_LOAD_UM * wire_cap
    print(f"slew limit {slew_limit:.0f} ps, target {target:.0f} ps, wire {WIRE_PER_LOAD_UM} um "
          f"x {wire_cap:.4f} fF/um = {wire:.3f} fF per load")

    rows = []
    for name, drivers, loads in CLASSES:
        load_pin = max(loads, key=lambda key: pins[key]["cap"])
        per_load = pins[load_pin]["cap"] + wire
        driver = min(drivers, key=lambda key: largest_fanout(pins[key], per_load, target))
        rows.append((name, driver, load_pin, per_load, largest_fanout(pins[driver], per_load, slew_limit),
                     largest_fanout(pins[driver], per_load, target)))
    limit = min(row[5] for row in rows)

    print(f"{'class':19} {'weakest driver':22} {'heaviest load':22} {'fF/load':>7} "
          f"{'N at ' + format(slew_limit, '.0f'):>8} {'N at ' + format(target, '.0f'):>8} {'slew at ' + str(limit):>11}")
    for name, driver, load_pin, per_load, at_limit, at_target in rows:
        slew = transition(pins[driver], target, limit * per_load)
        print(f"{name:19} {driver:22} {load_pin:22} {per_load:7.3f} {at_limit:8d} {at_target:8d} {slew:8.0f} ps")
    print(f"fanout limit {limit}")


if __name__ == "__main__":
    main()
