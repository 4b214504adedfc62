import re
import sys

LIMIT = 0.35
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# taps, fillers and decaps carry no logic, so they count for no flavour
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_cells(text):
    section = re.search(r"^COMPONENTS\b.*?;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit("check_slvt: no COMPONENTS in the DEF")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_cells(text):
    cells = re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M)
    return [cell for cell in cells if cell not in ("module", "input", "output", "inout", "wire")]


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: check_slvt.py DEF|NETLIST")
    with open(arguments[0]) as handle:
        text = handle.read()
    cells = def_cells(text) if re.search(r"^DESIGN\s", text, re.M) else verilog_cells(text)

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    other = 0
    for cell in cells:
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(SL|L|R)", cell)
        if match is None:
            other += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_slvt: no standard cells in {arguments[0]}")

    share = counts["SLVT"] / total
    print(f"{arguments[0]}: {total} standard cells, "
          + ", ".join(f"{name} {count} ({100 * count / total:.1f}%)" for name, count in counts.items())
          + f"; {physical} tap, fill and decap cells and {other} macros not counted")
    if share > LIMIT:
        print(f"FAIL  SLVT share {100 * share:.1f}% above {100 * LIMIT:.0f}%")
        sys.exit(1)
    print(f"ok    SLVT share {100 * share:.1f}%, limit {100 * LIMIT:.0f}%")


if __name__ == "__main__":
    main(sys.argv[1:])
