import argparse
import csv
import re
import sys

TOLERANCE = 0.0005

# DEF orientations as maps of a shape's offset from the pin's placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def edge_of(box, die):
    lx, ly, ux, uy = box
    dlx, dly, dux, duy = die
    if lx <= dlx:
        return "west", (ly + uy) / 2 - dly
    if ux >= dux:
        return "east", (ly + uy) / 2 - dly
    if ly <= dly:
        return "south", (lx + ux) / 2 - dlx
    if uy >= duy:
        return "north", (lx + ux) / 2 - dlx
    return None, None


def read_order(path):
    pins = {}
    indices = {}
    with open(path) as source:
        title = source.readline()
        if not title.startswith("#"):
            sys.exit(f"{path}: no title line")
        for row in csv.DictReader(source):
            pins[row["pin"]] = (row["edge"], float(row["offset_um"]), row["layer"], row["direction"])
            indices.setdefault(row["edge"], []).append((int(row["index"]), float(row["offset_um"]), row["pin"]))
    faults = []
    for edge, rows in indices.items():
        rows.sort()
        if [index for index, _, _ in rows] != list(range(len(rows))):
            faults.append(f"{edge} edge: indices are not 0 to {len(rows) - 1}")
        offsets = [offset for _, offset, _ in rows]
        if offsets != sorted(offsets):
            faults.append(f"{edge} edge: indices do not follow the offsets")
    return pins, faults


def read_def(path):
    text = []
    units = None
    die = None
    with open(path) as source:
        inside = False
        for line in source:
            if not inside:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"\s*PINS\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(r"\s*END\s+PINS", line):
                break
            text.append(line)
    if units is None or die is None or not text:
        sys.exit(f"{path}: no units, die area or pins found")
    die = tuple(value / units for value in die)

    pins = {}
    for statement in " ".join(text).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement).group(1).lower()
        ports = re.split(r"\+\s*PORT\b", statement)
        for port in ports[1:] or ports:
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layer or not place:
                sys.exit(f"{path}: pin {name} has no placed shape")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            corners = [ORIENT[orient](int(layer.group(i)), int(layer.group(j))) for i, j in ((2, 3), (4, 5))]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            box = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            edge, offset = edge_of(box, die)
            pins[name] = (edge, offset, layer.group(1), direction)
    return pins


def read_lef(path):
    pins = {}
    size = None
    name = None
    with open(path) as source:
        lines = source.read().splitlines()
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (0.0, 0.0, float(match.group(1)), float(match.group(2)))
    if size is None:
        sys.exit(f"{path}: no macro size found")
    record = {}
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            name = match.group(1)
            record = {"boxes": []}
            continue
        if name is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
            if record.get("use") not in ("POWER", "GROUND"):
                if len(record["boxes"]) != 1:
                    sys.exit(f"{path}: pin {name} has {len(record['boxes'])} shapes, expected 1")
                layer, box = record["boxes"][0]
                edge, offset = edge_of(box, size)
                pins[name] = (edge, offset, layer, record["direction"])
            name = None
            continue
        for key, pattern in (("direction", r"\s*DIRECTION\s+(\w+)"), ("use", r"\s*USE\s+(\w+)"), ("layer", r"\s*LAYER\s+(\S+)\s*;")):
            match = re.match(pattern, line)
            if match:
                record[key] = match.group(1).lower() if key == "direction" else match.group(1)
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            record["boxes"].append((record["layer"], tuple(float(value) for value in match.groups())))
    return pins


def read_liberty(path):
    pins = {}
    name = None
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if match and name is not None:
                pins[name] = match.group(1)
                name = None
    return pins


def compare(order, pins, fields):
    faults = []
    for name in sorted(set(order) - set(pins)):
        faults.append(f"{name} is in the pin-order file only")
    for name in sorted(set(pins) - set(order)):
        faults.append(f"{name} is missing in the pin-order file")
    for name in sorted(set(order) & set(pins)):
        expected = dict(zip(("edge", "offset", "layer", "direction"), order[name]))
        found = dict(zip(fields, pins[name]))
        for field in fields:
            if field == "offset":
                differs = found["offset"] is None or abs(found["offset"] - expected["offset"]) > TOLERANCE
            else:
                differs = found[field] != expected[field]
            if differs and field == "offset":
                faults.append(f"{name}: offset {found['offset']:.3f} um against {expected['offset']:.3f} um in the pin-order file")
            elif differs:
                faults.append(f"{name}: {field} {found[field]} against {expected[field]} in the pin-order file")
    return faults


def main():
    parser = argparse.ArgumentParser(description="pin-order file against the routed DEF, the LEF abstract and the Liberty models")
    parser.add_argument("order")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    order, faults = read_order(args.order)
    edges = {}
    for edge, _, _, _ in order.values():
        edges[edge] = edges.get(edge, 0) + 1
    print(f"pin order: {len(order)} pins, " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))

    # bus and ring partners meet at one offset and layer on the west and east edges
    for name, (edge, offset, layer, _) in order.items():
        if edge != "west":
            continue
        partner = order.get(name.replace("_in_", "_out_"))
        if partner is None or partner[0] != "east" or abs(partner[1] - offset) > TOLERANCE or partner[2] != layer:
            faults.append(f"west pin {name} has no east partner at {offset:.3f} um on {layer}")

    results = [("order", faults)]
    results.append((f"routed DEF {args.def_file}", compare(order, read_def(args.def_file), ("edge", "offset", "layer", "direction"))))
    results.append((f"LEF {args.lef}", compare(order, read_lef(args.lef), ("edge", "offset", "layer", "direction"))))
    for liberty in args.liberty:
        model = {name: (direction,) for name, direction in read_liberty(liberty).items()}
        results.append((f"Liberty {liberty}", compare(order, model, ("direction",))))

    failed = 0
    for source, faults in results:
        print(f"  {source}: {len(faults)} differences")
        for fault in faults[:20]:
            print(f"    {fault}")
        failed += len(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
