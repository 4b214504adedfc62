import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def netlist_cells(path):
    text = read_text(path)
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = {}
    for cell, connections in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire", "assign") or cell in defined:
            continue
        used[cell] = used.get(cell, False) or bool(connections.strip())
    return used


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced Liberty group")


def expression(function):
    if not re.fullmatch(r"[\w\s!*+^()]+", function):
        raise ValueError(f"unsupported Liberty function {function!r}")
    verilog = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", verilog))


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = describe(name, body)
    return cells


def describe(name, body):
    if re.search(r"\b(statetable|latch|memory|bus)\s*\(", body):
        return None
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        own = re.sub(r"\{.*\}", "", pin_body[1:-1], flags=re.S)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", own).group(1)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
        pins.append((match.group(1), direction, function.group(1) if function else None))
    flops = []
    for match in re.finditer(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body):
        ff_body = group_body(body, match.end() - 1)
        if re.search(r"\b(clear|preset)\s*:", ff_body):
            raise ValueError(f"{name}: asynchronous clear or preset")
        clock = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", ff_body).group(1).strip()
        state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
        flops.append((match.group(1), match.group(2), clock, state))
    return pins, flops


def module_text(name, pins, flops):
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")
    for state, complement, clock, next_state in flops:
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= {expression(next_state)};")
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main(arguments):
    # cells of the files after --models (clock gate, SRAM) keep those models
    models = []
    if "--models" in arguments:
        split = arguments.index("--models")
        arguments, models = arguments[:split], arguments[split + 1:]
    if len(arguments) < 3:
        sys.exit("usage: cell_models.py NETLIST OUTPUT LIBERTY... [--models FILE...]")
    netlist, output, liberty = arguments[0], arguments[1], arguments[2:]

    modeled = set()
    for path in models:
        modeled.update(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    used = netlist_cells(netlist)
    wanted = {cell for cell in used if cell not in modeled}
    found = liberty_cells(liberty, wanted)

    modules = []
    missing = []
    for cell in sorted(wanted):
        description = found.get(cell)
        if description is not None:
            modules.append(module_text(cell, *description))
        elif not used[cell]:
            # tap and fill cells have no pins
            modules.append(f"module {cell} ();\nendmodule")
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"cell_models: no model for {' '.join(missing)}")

    with open(output, "w") as handle:
        handle.write("\n\n".join(modules) + "\n")
    print(f"cell_models: {len(modules)} cells from {len(liberty)} Liberty files into {output}")


if __name__ == "__main__":
    main(sys.argv[1:])
