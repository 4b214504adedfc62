#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import defaultdict

COPY_MACRO = "milkweed_dof"
PORT_GROUPS = [("bus", r"bus_"), ("ring", r"ring_"), ("pixel", r"p[01]_pix_"), ("scan", r"(p[01]_)?scan_"),
               ("reset", r"(p[01]_|ring_)?rst_n$")]


def port_group(port):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return group
    return "other"


def fail_input(message):
    print(f"pair_open_items: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path):
        fail_input(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# layout

def transform(rect, orient, width, height):
    """Rectangle in a cell's own frame to the frame of its placed lower-left corner."""
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in maps:
        fail_input(f"orientation {orient} is not known")
    moved = [maps[orient](x, y) for x, y in points]
    xs = [x for x, _ in moved]
    ys = [y for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(path, macro):
    text = read_text(path)
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        fail_input(f"{path} has no MACRO {macro}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body.group(1))
    pins = {}
    directions = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(v) * 1000) for v in words[1:5])))
            elif words[:1] == ["DIRECTION"]:
                directions[name] = words[1].lower()
        pins[name] = shapes
    width, height = (round(float(size.group(number)) * 1000) for number in (1, 2))
    return width, height, pins, directions


def def_section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not found:
        fail_input(f"the DEF has no {name} section")
    return [entry.strip() for entry in re.split(r";\s*\n", found.group(1)) if entry.strip()]


def read_def(path):
    text = read_text(path)
    components = {}
    for entry in def_section(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, macro, x, y, orient = found.groups()
            components[name] = (macro, int(x), int(y), orient)
    pins = {}
    for entry in def_section(text, "PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not found or not place:
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, *corners in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x1, y1, x2, y2 = (int(v) for v in corners)
            # pin shapes are relative to the placement point, not to a lower-left corner
            relative = transform((x1, y1, x2, y2), orient, 0, 0)
            shapes.append((layer, (relative[0] + x, relative[1] + y, relative[2] + x, relative[3] + y)))
        pins[found.group(1)] = (found.group(2), shapes)
    nets = {}
    for entry in def_section(text, "NETS"):
        found = re.match(r"- (\S+)", entry)
        if not found:
            continue
        head = entry.split("+", 1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        wired = bool(re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry))
        nets[found.group(1)] = (connections, wired)
    return components, pins, nets


def touches(first, second):
    (layer_a, (ax1, ay1, ax2, ay2)), (layer_b, (bx1, by1, bx2, by2)) = first, second
    return layer_a == layer_b and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2


class Layout:
    def __init__(self, def_path, lef_path):
        self.components, self.pins, self.nets = read_def(def_path)
        self.width, self.height, self.macro_pins, self.directions = read_lef(lef_path, COPY_MACRO)
        self.copies = sorted(name for name, item in self.components.items() if item[0] == COPY_MACRO)

    def copy_pin_shapes(self, copy, pin):
        _, x, y, orient = self.components[copy]
        shapes = []
        for layer, rect in self.macro_pins.get(pin, []):
            x1, y1, x2, y2 = transform(rect, orient, self.width, self.height)
            shapes.append((layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
        return shapes

    def shapes_meet(self, first, second):
        return any(touches(a, b) for a in first for b in second)

    def classify_net(self, net):
        """Class of a net of the pair, with the copy pins that it joins, or the reason that it has none."""
        if net not in self.nets:
            return "other", [], "not in the DEF"
        connections, wired = self.nets[net]
        if wired:
            return "routed", [], "has wires in the DEF"
        ports = [pin for owner, pin in connections if owner == "PIN"]
        copy_pins = [(owner, pin) for owner, pin in connections if owner in self.copies]
        others = [f"{owner}/{pin}" for owner, pin in connections if owner != "PIN" and owner not in self.copies]
        if others:
            return "other", copy_pins, "joins " + ", ".join(others[:3])
        if len(ports) == 1 and len(copy_pins) == 1:
            copy, pin = copy_pins[0]
            if ports[0] not in self.pins:
                return "other", copy_pins, f"port {ports[0]} has no shape"
            if not self.shapes_meet(self.pins[ports[0]][1], self.copy_pin_shapes(copy, pin)):
                return "other", copy_pins, f"port {ports[0]} does not meet {copy}/{pin}"
            return "port", copy_pins, ""
        if not ports and len(copy_pins) == 2 and copy_pins[0][0] != copy_pins[1][0]:
            first, second = copy_pins
            if not self.shapes_meet(self.copy_pin_shapes(*first), self.copy_pin_shapes(*second)):
                return "other", copy_pins, f"{first[0]}/{first[1]} does not meet {second[0]}/{second[1]}"
            return "abutment", copy_pins, ""
        return "other", copy_pins, f"{len(ports)} ports and {len(copy_pins)} copy pins"


# macro netlist

def read_block_ports(path):
    """Instance pins on each port bit of the macro, following simple assigns."""
    text = read_text(path)
    module = re.search(rf"^module {COPY_MACRO}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail_input(f"{path} has no module {COPY_MACRO}")
    body = module.group(1)
    directions = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = direction
            else:
                directions[name] = direction
    aliases = {}
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        aliases[target] = source
    wanted = set(directions) | set(aliases.values())
    loads = defaultdict(list)
    for statement in body.split(";"):
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        cell, instance, pins = found.groups()
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            net = net.strip()
            if net in wanted:
                loads[net].append((cell, instance.strip(), pin))
    return directions, aliases, loads


def buffer_of(port, directions, aliases, loads):
    """The buffer that meets a macro port, or an empty string and the reason."""
    net = aliases.get(port, port)
    connected = loads.get(net, [])
    if len(connected) != 1:
        return "", f"{len(connected)} cell pins on {net}"
    cell, instance, pin = connected[0]
    expected = "A" if directions.get(port) == "input" else "Y"
    if not cell.startswith("BUF") or pin != expected:
        return "", f"{instance}/{pin} ({cell})"
    return f"{instance} ({cell})", ""


# sign-off run

def read_run_table(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    rows = []
    for line in read_text(path).splitlines():
        rows.append(line.split("\t"))
    return rows


def port_references(rows):
    """Clock and reference pin of every port delay in the run's constraints."""
    references = {}
    for row in rows:
        if row[0] != "sdc" or row[1] not in ("set_input_delay", "set_output_delay"):
            continue
        clock = row[row.index("-clock") + 1].split(":", 1)[-1] if "-clock" in row else ""
        reference = row[row.index("-reference_pin") + 1] if "-reference_pin" in row else ""
        port = row[-1].split(":", 1)[-1]
        if not references.get(port, ("", ""))[1]:
            references[port] = (clock, reference)
    return references


FLAT_MODES = ("func", "shift")


def read_flat_table(folder, mode, corner):
    rows = {}
    path = os.path.join(folder, f"pair_timing_{mode}_flat_mean_{corner}.tsv")
    for line in read_text(path).splitlines()[1:]:
        fields = line.split("\t")
        try:
            item, late, early = fields
            rows[item] = (float(late), float(early))
        except ValueError:
            fail_input(f"{path}: cannot read the line '{line}'")
    if not rows:
        fail_input(f"{path} has no figures")
    return rows


def read_flat_references(folder, mode, corner):
    """Reference pin and its arrival for each clock's port budgets in the flat run."""
    path = os.path.join(folder, f"pair_internal_{mode}_mean_{corner}.tsv")
    references = {}
    for line in read_text(path).splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == "pair" and fields[1].startswith("reference_") and fields[2] != "clock edge":
            references[fields[1][len("reference_"):]] = f"{fields[2]} ({fields[3]})"
    return references


# tables

def compress(names):
    """bus_in_data[0] .. bus_in_data[255] as bus_in_data[0:255]."""
    groups = defaultdict(list)
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            groups[found.group(1)].append(int(found.group(2)))
        else:
            groups[name].append(None)
    parts = []
    for base in sorted(groups):
        bits = sorted(bit for bit in groups[base] if bit is not None)
        if None in groups[base]:
            parts.append(base)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in runs:
            parts.append(f"{base}[{low}]" if low == high else f"{base}[{low}:{high}]")
    return ", ".join(parts)


def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def failed_items(report, check):
    items = report["checks"].get(check, {}).get("items", [])
    return [item for item in items if item["status"] != "pass"]


# parasitics

def parasitics_section(report, run, layout, misfits):
    items = failed_items(report, "parasitics")
    out = [heading("Nets without parasitics", "-")]
    if not items:
        out.append("The parasitics check lists no net.\n")
        return out
    by_corner = {}
    for item in items:
        corner = item["name"]
        rows = read_run_table(run, "func", corner)
        nets = sorted(row[1] for row in rows if row[0] == "unannotated")
        count = re.match(r"(\d+) of", item["text"])
        if not count or int(count.group(1)) != len(nets):
            misfits.append(f"parasitics {corner}: the report counts {item['text'][:20]}, the run lists {len(nets)}")
        by_corner[corner] = nets
    corners = sorted(by_corner, key=lambda corner: ("SS", "TT", "FF").index(corner) if corner in ("SS", "TT", "FF") else 3)
    reference = by_corner[corners[0]]
    for corner in corners[1:]:
        if by_corner[corner] != reference:
            misfits.append(f"parasitics: {corner} lists other nets than {corners[0]}")

    classes = defaultdict(list)
    for net in reference:
        kind, copy_pins, reason = layout.classify_net(net)
        classes[kind].append((net, copy_pins, reason))
        if kind == "routed":
            misfits.append(f"parasitics: {net} is routed in the pair's DEF and has no parasitics (a fault of the flow)")
        elif kind == "other":
            misfits.append(f"parasitics: {net} is neither an abutment nor a port net: {reason}")

    out.append(f"The check lists the same {len(reference)} nets at {', '.join(corners)}. "
               "None has wires in the pair's DEF.\n" if not classes["routed"] else
               f"The check lists {len(reference)} nets at {', '.join(corners)}.\n")
    rows = []
    abutments = defaultdict(lambda: ([], []))
    for net, copy_pins, _ in classes["abutment"]:
        (driver_copy, driver_pin), (load_copy, load_pin) = sorted(
            copy_pins, key=lambda pair: layout.directions.get(pair[1]) != "output")
        key = (driver_copy, load_copy)
        abutments[key][0].append(driver_pin)
        abutments[key][1].append(load_pin)
    for (driver_copy, load_copy), (driver_pins, load_pins) in sorted(abutments.items()):
        rows.append(["abutment", len(driver_pins), f"{driver_copy}/{{{compress(driver_pins)}}}",
                     f"{load_copy}/{{{compress(load_pins)}}}", "pin shapes meet at the copies' shared edge"])
    ports = defaultdict(list)
    for net, copy_pins, _ in classes["port"]:
        ports[copy_pins[0][0]].append(net)
    for copy, nets in sorted(ports.items()):
        rows.append(["port", len(nets), compress(nets), f"{copy}, same pins",
                     "port shape lies on the copy's pin"])
    for kind in ("routed", "other"):
        for net, copy_pins, reason in classes[kind]:
            rows.append([kind, 1, net, ", ".join(f"{c}/{p}" for c, p in copy_pins), reason])
    out.append(table(["class", "nets", "pair nets", "copy pins", "evidence in the DEF and LEF"], rows))
    out.append("")
    return out


# slack

KINDS = {"setup": ("setup", 0), "output_setup": ("output setup", 0), "hold": ("hold", 1),
         "output_hold": ("output hold", 1)}


def flat_item(start, end):
    if "/" not in end:
        return f"port {end}"
    if "/" not in start:
        return f"port {start}"
    return f"link {end}"


def slack_section(report, run, flat, limit, misfits):
    items = failed_items(report, "slack")
    out = [heading("Failing slack", "-")]
    if not items:
        out.append("The slack check lists no failing item.\n")
        return out
    summary = []
    details = []
    flat_modes = set()
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind not in KINDS:
            misfits.append(f"slack {item['name']}: no class for this kind of check")
            continue
        if mode not in FLAT_MODES:
            misfits.append(f"slack {item['name']}: the flat run has no mode {mode}")
            continue
        row_kind, side = KINDS[kind]
        rows = read_run_table(run, mode, corner)
        references = port_references(rows)
        paths = []
        total = 0
        for row in rows:
            if row[0] == "slack" and row[2] == row_kind:
                total += 1
                if float(row[4]) < 0:
                    paths.append((float(row[4]) * 1000, row[6], row[5]))
        paths.sort()
        count = re.search(r"(\d+) of (\d+) endpoints miss", item["text"])
        if not count or (int(count.group(1)), int(count.group(2))) != (len(paths), total):
            misfits.append(f"slack {item['name']}: the report says '{count.group(0) if count else item['text']}', "
                           f"the run lists {len(paths)} of {total}")

        # every item is set against the flat run of its own mode
        flat_modes.add(mode)
        table_rows = read_flat_table(flat, mode, corner.lower())
        flat_references = read_flat_references(flat, mode, corner.lower())
        edge_references = set()
        flat_values = []
        listed = []
        groups = defaultdict(int)
        for slack, start, end in paths:
            port = end if "/" not in end else start if "/" not in start else ""
            if not port:
                misfits.append(f"slack {item['name']}: {start} to {end} does not start or end at a port")
                groups["no port"] += 1
                listed.append([start, end, f"{slack:.1f}", "not compared"])
                continue
            groups[port_group(port)] += 1
            clock, reference = references.get(port, ("", ""))
            if reference or not clock:
                misfits.append(f"slack {item['name']}: {port} is timed from {clock or 'no clock'} "
                               f"{reference or ''}, not from the clock edge")
            elif clock not in flat_references:
                misfits.append(f"slack {item['name']}: the flat run in {flat} records no reference pin for {clock} "
                               f"in mode {mode}")
            edge_references.add(clock)
            key = flat_item(start, end)
            if key not in table_rows:
                misfits.append(f"slack {item['name']}: {key} is missing in the flat run")
                flat_value = None
            else:
                flat_value = table_rows[key][side]
                flat_values.append(flat_value)
                if flat_value < 0:
                    misfits.append(f"slack {item['name']}: {start} to {end} fails flat too ({flat_value:.1f} ps)")
            listed.append([start, end, f"{slack:.1f}", "missing" if flat_value is None else f"{flat_value:.1f}"])
        summary.append([item["name"], f"{len(paths)} of {total}",
                        ", ".join(f"{group} {number}" for group, number in sorted(groups.items())),
                        f"{paths[0][0]:.1f}" if paths else "",
                        ", ".join(sorted(f"{clock} edge" for clock in edge_references)),
                        f"{min(flat_values):.1f}" if flat_values else "", mode])
        shown = listed if limit == 0 else listed[:limit]
        details.append(heading(f"{item['name']}: {len(shown)} of {len(listed)} failing paths, worst first", "~"))
        details.append(table(["startpoint", "endpoint", "sign-off (ps)", f"flat mean (ps, {mode})"], shown))
        details.append("")
    out.append("Every failing path starts or ends at a port of the pair. Sign-off times these ports from the "
               "edge of their clock at the pair's clock port, because the pair has no register of its own to "
               "take a mean arrival from. The flat run times them from the copies' mean register arrival, "
               "taken at the reference pin below.\n")
    out.append(table(["item", "failing endpoints", "ports", "sign-off worst (ps)", "sign-off reference",
                      "flat mean worst of these paths (ps)", "flat mode"], summary))
    out.append("")
    reference_rows = []
    for mode in sorted(flat_modes, key=FLAT_MODES.index):
        for corner in ("ss", "tt", "ff"):
            references = read_flat_references(flat, mode, corner)
            for clock in ("clk", "ring_clk"):
                reference_rows.append([mode, corner.upper(), clock, references.get(clock, "not recorded")])
    out.append(table(["mode", "corner", "clock", "flat mean reference pin (rise arrival early:late)"],
                     reference_rows))
    out.append("")
    out.extend(details)
    return out


# port buffers

def port_buffer_section(report, run, layout, block_ports, misfits):
    items = [item for item in failed_items(report, "electrical") if item["name"] == "port_buffers"]
    out = [heading("Ports without a buffer at the pair level", "-")]
    if not items:
        out.append("The port_buffers item passes.\n")
        return out
    rows = read_run_table(run, "func", "SS")
    ports = sorted((row[1], row[2], row[6].split()[1]) for row in rows
                   if row[0] == "port" and len(row) > 6 and row[6].startswith("macro "))
    count = re.match(r"(\d+) ports", items[0]["text"])
    if not count or int(count.group(1)) != len(ports):
        misfits.append(f"port_buffers: the report says '{items[0]['text'][:12]}', the run lists {len(ports)}")
    directions, aliases, loads = block_ports
    groups = defaultdict(lambda: {"ports": [], "pins": [], "cells": defaultdict(int)})
    for port, direction, copy_pin in ports:
        copy, pin = copy_pin.split("/", 1)
        net_kind, copy_pins, reason = layout.classify_net(port)
        if net_kind != "port" or copy_pins != [(copy, pin)]:
            misfits.append(f"port_buffers: {port} is not {copy_pin} by abutment: {reason or net_kind}")
        buffer, reason = buffer_of(pin, directions, aliases, loads)
        if not buffer:
            misfits.append(f"port_buffers: {copy_pin} is not buffered inside the copy: {reason}")
            continue
        base = re.sub(r"\[\d+\]$", "", port)
        group = groups[(base, direction, copy)]
        group["ports"].append(port)
        group["pins"].append(pin)
        group["cells"][buffer.split("(")[1].rstrip(")")] += 1
    table_rows = []
    for (base, direction, copy), group in sorted(groups.items()):
        strengths = sorted({re.match(r"BUFx(\d+)", cell).group(1) for cell in group["cells"]}, key=int)
        drive = f"BUFx{strengths[0]}" if len(strengths) == 1 else f"BUFx{strengths[0]} to BUFx{strengths[-1]}"
        cells = f"{sum(group['cells'].values())} ({drive})"
        table_rows.append([compress(group["ports"]), direction, len(group["ports"]),
                           f"{copy}/{{{compress(group['pins'])}}}", cells])
    out.append(f"The check lists {len(ports)} ports. Each is a pin of one copy by abutment (a port net with "
               "no wire, its shape on the copy's pin), and inside the copy that pin meets a buffer alone.\n")
    out.append(table(["pair ports", "direction", "ports", "copy pins", "buffers inside the copy"], table_rows))
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="List the pair's open sign-off items by class.")
    parser.add_argument("--report", default="build/signoff/milkweed_dof_pair/report.json")
    parser.add_argument("--def", dest="def_path", default="build/milkweed_dof_pair/final.def")
    parser.add_argument("--lef", default="views/milkweed_dof.lef")
    parser.add_argument("--block-netlist", default="build/milkweed_dof/final.v")
    parser.add_argument("--flat", default="build/milkweed_dof_pair/timing",
                        help="folder of the flat timing run, which holds the tables of both modes")
    parser.add_argument("--paths", type=int, default=10, help="failing paths shown per item, 0 for all")
    arguments = parser.parse_args()

    report = json.loads(read_text(arguments.report))
    run = os.path.dirname(arguments.report)
    layout = Layout(arguments.def_path, arguments.lef)
    if len(layout.copies) != 2:
        fail_input(f"the DEF places {len(layout.copies)} copies of {COPY_MACRO}")
    block_ports = read_block_ports(arguments.block_netlist)

    misfits = []
    out = [heading(f"Open items of {report['name']}: {report['verdict']}", "=")]
    out.extend(parasitics_section(report, run, layout, misfits))
    out.extend(slack_section(report, run, arguments.flat, arguments.paths, misfits))
    out.extend(port_buffer_section(report, run, layout, block_ports, misfits))
    known = {"parasitics", "slack", "electrical"}
    others = [name for name, check in report["checks"].items()
              if check["status"] not in ("pass", "n/a") and name not in known]
    for name in others:
        misfits.append(f"check {name} is {report['checks'][name]['status']} and has no class here")
    electrical = [item["name"] for item in failed_items(report, "electrical") if item["name"] != "port_buffers"]
    for name in electrical:
        misfits.append(f"electrical {name} fails and has no class here")
    print("\n".join(out))

    if misfits:
        print(f"{len(misfits)} listed items do not fit their class:", file=sys.stderr)
        for misfit in misfits[:50]:
            print(f"  {misfit}", file=sys.stderr)
        sys.exit(1)
    print("Every listed item fits its class.", file=sys.stderr)


if __name__ == "__main__":
    main()
