#!/usr/bin/env python3
"""Fanout of the nets that sign-off does not time, counted on a routed DEF."""

import argparse
import sys
from collections import defaultdict

# ports held constant in every timing mode, whose trees sign-off's fanout items skip; a missing
# scan_en fails, because the check would then pass on nothing
REQUIRED_PORTS = ("scan_en",)
OPTIONAL_PORTS = ("test_mode",)

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}


class InputError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{path} cannot be read: {error}")
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = masters[words[1]] = {"class": "", "pins": {}}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) == 2:
                pin = master["pins"][words[1]] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and pin is master["pins"].get(words[1]):
                    pin = None
                elif words[1] in masters and masters[words[1]] is master:
                    master = pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["use"] == "SIGNAL" and pin["direction"] == direction]


def is_repeater(master):
    return (master["class"].startswith("CORE") and len(signal_pins(master, "INPUT")) == 1
            and len(signal_pins(master, "OUTPUT")) == 1 and not signal_pins(master, "INOUT"))


def is_tie(master):
    return master["class"] in ("CORE TIEHIGH", "CORE TIELOW") or (
        master["class"].startswith("CORE") and signal_pins(master, "OUTPUT")
        and not signal_pins(master, "INPUT") and not signal_pins(master, "INOUT"))


def statements(lines, path, start, section):
    statement = []
    for number in range(start, len(lines)):
        words = lines[number].split()
        if not words:
            continue
        if words[:2] == ["END", section]:
            if statement:
                raise InputError(f"{path}:{number + 1}: {section} ends inside a statement")
            return number
        if words[0] == "-" and statement:
            raise InputError(f"{path}:{number + 1}: statement starts before the one above ends")
        if not statement and words[0] != "-":
            raise InputError(f"{path}:{number + 1}: cannot parse '{lines[number].strip()}'")
        statement.append((number + 1, words))
        if words[-1] == ";":
            yield statement
            statement = []
    raise InputError(f"{path}: truncated, no END {section}")


def parse_component(block, path):
    first = block[0][1]
    if len(first) < 3:
        raise InputError(f"{path}:{block[0][0]}: cannot parse a component")
    for number, words in block[1:]:
        if words[0] != "+":
            raise InputError(f"{path}:{number}: cannot parse '{' '.join(words)}'")
    return first[1], first[2]


def parse_pin(block, path):
    words = [word for _, line in block for word in line]
    if len(words) < 2:
        raise InputError(f"{path}:{block[0][0]}: cannot parse a pin")
    net = direction = None
    for index, word in enumerate(words[:-1]):
        if words[index - 1] == "+" and word == "NET":
            net = words[index + 1]
        elif words[index - 1] == "+" and word == "DIRECTION":
            direction = words[index + 1]
        elif words[index - 1] == "+" and word == "SPECIAL":
            net = None
            break
    return words[1], net, direction


def parse_net(block, path):
    name = block[0][1][1] if len(block[0][1]) > 1 else None
    if name is None or name == ";":
        raise InputError(f"{path}:{block[0][0]}: cannot parse a net")
    connections = []
    options = False
    for index, (number, words) in enumerate(block):
        if index > 0 and words[0] not in ("(", "+", "NEW", ";"):
            raise InputError(f"{path}:{number}: cannot parse '{' '.join(words)}'")
        if index > 0 and words[0] == "(" and options:
            raise InputError(f"{path}:{number}: connection after the options of net {name}")
        position = 2 if index == 0 else 0
        while position < len(words) and not options:
            word = words[position]
            if word == "(":
                if position + 3 >= len(words) or words[position + 3] != ")":
                    raise InputError(f"{path}:{number}: cannot parse a connection of net {name}")
                connections.append((words[position + 1], words[position + 2]))
                position += 4
            elif word in ("+", ";"):
                options = True
            else:
                raise InputError(f"{path}:{number}: cannot parse '{' '.join(words)}'")
    return name, connections


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path} cannot be read: {error}")

    components = {}
    ports = {}
    nets = {}
    seen = set()
    ended = False
    number = 0
    while number < len(lines):
        words = lines[number].split()
        if not words or words[0].startswith("#"):
            number += 1
            continue
        if ended:
            raise InputError(f"{path}:{number + 1}: text after END DESIGN")
        keyword = words[0]
        if words == ["END", "DESIGN"]:
            ended = True
        elif keyword in ("COMPONENTS", "PINS", "NETS"):
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise InputError(f"{path}:{number + 1}: cannot parse '{lines[number].strip()}'")
            declared = int(words[1])
            found = 0
            for block in statements(lines, path, number + 1, keyword):
                found += 1
                if keyword == "COMPONENTS":
                    instance, master = parse_component(block, path)
                    components[instance] = master
                elif keyword == "PINS":
                    port, net, direction = parse_pin(block, path)
                    if net is not None:
                        ports[port] = (net, direction)
                else:
                    name, connections = parse_net(block, path)
                    if name in nets:
                        raise InputError(f"{path}: net {name} is listed twice")
                    nets[name] = connections
            if found != declared:
                raise InputError(f"{path}: {keyword} declares {declared} entries and holds {found}")
            number = next(index for index in range(number + 1, len(lines))
                          if lines[index].split()[:2] == ["END", keyword])
            seen.add(keyword)
        elif keyword in SECTIONS:
            end = ["END", keyword]
            number += 1
            while number < len(lines) and lines[number].split()[:2] != end:
                number += 1
            if number == len(lines):
                raise InputError(f"{path}: truncated, no END {keyword}")
        elif keyword in STATEMENTS:
            while words[-1] != ";":
                number += 1
                if number == len(lines):
                    raise InputError(f"{path}: truncated in a {keyword} statement")
                words = lines[number].split() or [""]
        else:
            raise InputError(f"{path}:{number + 1}: cannot parse '{lines[number].strip()}'")
        number += 1

    if not ended:
        raise InputError(f"{path}: truncated, no END DESIGN")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise InputError(f"{path}: no {section} section")
    return components, ports, nets


def direction_of(instance, pin, components, masters, ports):
    if instance == "PIN":
        if pin not in ports:
            raise InputError(f"port {pin} is not in PINS")
        direction = ports[pin][1]
        if direction is None:
            raise InputError(f"port {pin} has no direction")
        # an input port drives the net, an output port loads it
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
    if instance not in components:
        raise InputError(f"instance {instance} is not in COMPONENTS")
    master = masters.get(components[instance])
    if master is None:
        raise InputError(f"cell {components[instance]} of {instance} is in no LEF file")
    if pin not in master["pins"] or master["pins"][pin]["direction"] is None:
        raise InputError(f"pin {pin} of cell {components[instance]} has no direction in the LEF")
    return master["pins"][pin]["direction"]


def untimed_nets(components, ports, nets, masters):
    pin_nets = defaultdict(list)
    for name, connections in nets.items():
        for instance, pin in connections:
            pin_nets[instance].append((pin, name))

    classes = {}
    roots = []
    for port in REQUIRED_PORTS + OPTIONAL_PORTS:
        if port in ports:
            roots.append((port, ports[port][0]))
        elif port in REQUIRED_PORTS:
            raise InputError(f"port {port} is not in PINS")

    # trees of the constant ports, through buffers and inverters
    for port, root in roots:
        if root not in nets:
            raise InputError(f"net {root} of port {port} is not in NETS")
        pending = [root]
        while pending:
            name = pending.pop()
            if name in classes:
                continue
            classes[name] = f"{port} tree"
            for instance, pin in nets[name]:
                if instance == "PIN" or direction_of(instance, pin, components, masters, ports) != "INPUT":
                    continue
                if not is_repeater(masters[components[instance]]):
                    continue
                for other_pin, other_net in pin_nets[instance]:
                    if direction_of(instance, other_pin, components, masters, ports) == "OUTPUT":
                        pending.append(other_net)

    # nets driven by tie cells
    for name, connections in nets.items():
        for instance, pin in connections:
            direction = direction_of(instance, pin, components, masters, ports)
            if instance != "PIN" and direction == "OUTPUT" and is_tie(masters[components[instance]]):
                classes.setdefault(name, "tie")
    return classes


def count_loads(connections, components, masters, ports):
    return sum(1 for instance, pin in connections
               if direction_of(instance, pin, components, masters, ports) in ("INPUT", "INOUT"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, required=True, help="largest fanout allowed")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of cells or macros, once a file")
    parser.add_argument("defs", nargs="+", help="routed DEF files")
    arguments = parser.parse_args()

    failed = False
    try:
        masters = read_lefs(arguments.lef)
    except InputError as error:
        sys.exit(f"check_fanout: {error}")

    for path in arguments.defs:
        try:
            components, ports, nets = read_def(path)
            classes = untimed_nets(components, ports, nets, masters)
            fanouts = {name: count_loads(nets[name], components, masters, ports) for name in classes}
        except InputError as error:
            message = str(error) if str(error).startswith(path) else f"{path}: {error}"
            print(f"check_fanout: {message}", file=sys.stderr)
            failed = True
            continue

        print(path)
        summary = defaultdict(lambda: [0, 0, ""])
        for name, fanout in sorted(fanouts.items()):
            entry = summary[classes[name]]
            entry[0] += 1
            if fanout > entry[1]:
                entry[1], entry[2] = fanout, name
        for label, (count, largest, name) in sorted(summary.items()):
            print(f"  {label}: {count} nets, largest fanout {largest} ({name})")

        over = sorted((name for name, fanout in fanouts.items() if fanout > arguments.limit),
                      key=lambda name: (-fanouts[name], name))
        for name in over:
            print(f"  over the limit: {name} ({classes[name]}) {fanouts[name]} loads")
        largest = max(fanouts.values(), default=0)
        verdict = "FAIL" if over else "PASS"
        print(f"{verdict} {len(fanouts)} untimed nets checked, largest fanout {largest}, "
              f"{len(over)} over the limit of {arguments.limit}")
        failed = failed or bool(over)

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
