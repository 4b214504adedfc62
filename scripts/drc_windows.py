#!/usr/bin/env python3
"""Windows that the drc check of several sign-off runs drew, and their union over the die."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

WINDOW_UM = 10

# A window's cut holds whole every shape that comes within 0.6 um of the window, and one tap cell,
# which may lie farther off. Sign-off writes no window coordinates, so each cut is placed on the
# square whose outline, widened by 1 um, meets all of its shapes but a few.
REACH_UM = 1.0
CLEAR_RATIO = 4


def fail_input(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(2)


def die_grid(def_path, size):
    if size:
        left, bottom, width, height = 0.0, 0.0, *size
    else:
        if not os.path.isfile(def_path):
            fail_input(f"{def_path} is missing")
        with open(def_path) as handle:
            head = handle.read(1 << 16)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
        area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
        if not units or not area:
            fail_input(f"{def_path} has no UNITS or two-corner DIEAREA line")
        x1, y1, x2, y2 = (int(value) / int(units.group(1)) for value in area.groups())
        left, bottom, width, height = x1, y1, x2 - x1, y2 - y1
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    return np.linspace(left, left + width, columns + 1), np.linspace(bottom, bottom + height, rows + 1)


def place_cut(path, xs, ys):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_input(f"{path} cannot be read: {error}")
    top = layout.top_cell()
    boxes = np.array([(box.left, box.bottom, box.right, box.top) for index in layout.layer_indexes()
                      for box in (shape.dbbox() for shape in top.shapes(index).each())]).reshape(-1, 4)
    if len(boxes) == 0:
        fail_input(f"{path} holds no shapes")
    across = (boxes[:, None, 0] <= xs[None, 1:] + REACH_UM) & (boxes[:, None, 2] >= xs[None, :-1] - REACH_UM)
    along = (boxes[:, None, 1] <= ys[None, 1:] + REACH_UM) & (boxes[:, None, 3] >= ys[None, :-1] - REACH_UM)
    outside = len(boxes) - across.T.astype(np.int64) @ along.astype(np.int64)
    best, second = np.sort(outside, axis=None)[:2]
    if best * CLEAR_RATIO >= second:
        fail_input(f"{path} fits no single window ({best} and {second} shapes outside the best two)")
    column, row = np.unravel_index(np.argmin(outside), outside.shape)
    return int(column), int(row)


def read_run(label, folder, die_windows):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail_input(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail_input(f"{path} cannot be parsed: {error}")
    drc = report.get("checks", {}).get("drc")
    figures = report.get("figures", {})
    layout = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith((".gds", ".def"))}
    if not drc or "drc_violations" not in figures or not any(name.endswith(".gds") for name in layout):
        fail_input(f"{path} has no drc check, drc_violations figure or GDS among its inputs")

    cuts = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    drawn = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", " ".join(drc.get("notes", [])))
    if drawn and int(drawn.group(2)) != die_windows:
        fail_input(f"{path} counts {drawn.group(2)} windows on the die, the die has {die_windows}")
    expected = int(drawn.group(1)) if drawn else die_windows
    if len(cuts) != expected:
        fail_input(f"{folder}/drc holds {len(cuts)} window cuts, the report gives {expected}")
    return {"label": label, "folder": folder, "status": drc["status"], "cuts": cuts, "layout": layout,
            "markers": figures["drc_violations"], "stock": figures.get("drc_stock_markers", "")}


def markers_outside(folder, squares, xs, ys):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        fail_input(f"{path} is missing")
    outside = 0
    with open(path) as handle:
        for line in handle:
            try:
                left, bottom, right, top = (float(value) for value in line.split()[1:])
            except ValueError:
                fail_input(f"{path} has an unreadable line: {line.strip()}")
            outside += not any(left <= xs[column + 1] and right >= xs[column] and bottom <= ys[row + 1]
                               and top >= ys[row] for column, row in squares)
    return outside


def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the drc windows of sign-off runs on one layout.")
    parser.add_argument("runs", nargs="+", metavar="[SEED=]FOLDER",
                        help="a sign-off output folder, labelled with its seed (default when none is given)")
    die = parser.add_mutually_exclusive_group(required=True)
    die.add_argument("--def", dest="def_path", help="the layout's DEF, for its die area")
    die.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--list", action="store_true", help="print each run's squares (column, row)")
    arguments = parser.parse_args()

    xs, ys = die_grid(arguments.def_path, arguments.die)
    die_windows = (len(xs) - 1) * (len(ys) - 1)
    runs = []
    for argument in arguments.runs:
        label, folder = argument.split("=", 1) if "=" in argument else ("default", argument)
        runs.append(read_run(label, folder, die_windows))

    for name in sorted(set().union(*(run["layout"] for run in runs))):
        digests = {run["folder"]: run["layout"][name][:12] for run in runs if name in run["layout"]}
        if len(set(digests.values())) > 1:
            fail_input(f"the runs read different files as {name}: "
                       + ", ".join(f"{digest} in {folder}" for folder, digest in digests.items()))

    for run in runs:
        run["squares"] = {place_cut(cut, xs, ys) for cut in run["cuts"]}
        if len(run["squares"]) != len(run["cuts"]):
            fail_input(f"the {len(run['cuts'])} cuts of {run['folder']} fall on {len(run['squares'])} squares")
        outside = markers_outside(run["folder"], run["squares"], xs, ys)
        if outside:
            fail_input(f"{outside} markers of {run['folder']} lie in no window placed from its cuts")

    union = set().union(*(run["squares"] for run in runs))
    rows = [[run["label"], len(run["squares"]), run["markers"], run["stock"], run["status"]] for run in runs]
    rows.append(["union", f"{len(union)} of {die_windows} ({100 * len(union) / die_windows:.1f}%)", "", "", ""])
    print(table(["seed", "windows", "markers", "stock markers", "drc"], rows))
    if arguments.list:
        for run in runs:
            print(f"{run['label']}: " + " ".join(f"{column},{row}" for column, row in sorted(run["squares"])))

    failed = [run["folder"] for run in runs if run["status"] != "pass"]
    if failed:
        print(f"drc did not pass in {', '.join(failed)}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
