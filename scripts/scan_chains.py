import re
import sys

NAME = r"(?:\\\S+|[\w$]+(?:\[\d+\])?)"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    loads = {}
    for cell, instance, connections in re.findall(
            rf"^\s*(\w+)\s+({NAME})\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({NAME})\s*\)", connections)}
        cells[plain(instance)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(instance), pin))
    aliases = {}
    for target, source in re.findall(rf"^\s*assign\s+({NAME})\s*=\s*({NAME})\s*;", text, re.M):
        aliases.setdefault(plain(source), []).append(plain(target))
    return cells, loads, aliases


class Chains:
    def __init__(self, path):
        self.cells, self.loads, self.aliases = read_netlist(path)

    def repeater(self, cell):
        if re.match(r"(BUF|HB)", cell):
            return 0
        if re.match(r"(INV|CKINVDC)", cell):
            return 1
        return None

    # scan inputs and chain ends reached from a net through buffers, inverters and assigns
    def successors(self, net, parity, seen):
        if net in seen:
            return []
        seen.add(net)
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, parity))
        for alias in self.aliases.get(net, []):
            found += self.successors(alias, parity, seen)
        for instance, pin in self.loads.get(net, []):
            cell, pins = self.cells[instance]
            if pin == "SI":
                found.append(("flop", instance, parity))
            elif pin == "A" and self.repeater(cell) is not None and "Y" in pins:
                found += self.successors(pins["Y"], parity ^ self.repeater(cell), seen)
        return found

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        parity = 0
        flops = []
        falling = 0
        while True:
            found = self.successors(net, parity, set())
            if len(found) != 1:
                ends = ", ".join(name for _, name, _ in found) or "nothing"
                return flops, parity, falling, None, f"{net} reaches {ends}"
            kind, name, parity = found[0]
            if kind == "port":
                return flops, parity, falling, name, None
            if name in flops:
                return flops, parity, falling, None, f"{name} closes a loop"
            cell, pins = self.cells[name]
            flops.append(name)
            falling += cell.startswith("SDFL")
            parity ^= 1
            net = pins.get("QN")
            if net is None:
                return flops, parity, falling, None, f"{name} ({cell}) has no QN output"


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: scan_chains.py NETLIST CHAINS TABLE")
    netlist, count, table = arguments[0], int(arguments[1]), arguments[2]
    chains = Chains(netlist)
    failures = 0
    on_chain = {}
    lines = []
    for chain in range(count):
        flops, parity, falling, end, problem = chains.trace(chain)
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        if problem is None and not flops:
            problem = "holds no flip-flop"
        for flop in flops:
            on_chain.setdefault(flop, []).append(chain)
        if problem:
            print(f"FAIL  chain {chain}: {problem} after {len(flops)} flops")
            failures += 1
        else:
            print(f"ok    chain {chain}: {len(flops)} flops ({falling} falling-edge), "
                  f"{'inverting' if parity else 'not inverting'}")
        # A chain that reaches another chain's output keeps its length, so that the simulation
        # fails on it too.
        lines.append(f"{chain} {len(flops) if end else 0} {parity}")

    scan_flops = [name for name, (_, pins) in chains.cells.items() if "SI" in pins]
    lost = [name for name in scan_flops if name not in on_chain]
    shared = [name for name, owners in on_chain.items() if len(owners) > 1]
    if lost:
        print(f"FAIL  {len(lost)} scan flip-flops on no chain, first {lost[0]}")
        failures += 1
    if shared:
        print(f"FAIL  {len(shared)} scan flip-flops on two chains, first {shared[0]}")
        failures += 1
    print(f"scan_chains: {len(on_chain)} of {len(scan_flops)} scan flip-flops on {count} chains")

    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
