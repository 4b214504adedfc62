#!/usr/bin/env python3
"""Fit the metastability resolution constant of a synchronizer flip-flop with ngspice."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# limits of a good fit
MIN_POINTS = 8
MIN_R2 = 0.999
MAX_TAU_SPREAD = 0.10
MIN_SPAN_TAU = 5.0


def fail(message):
    sys.exit(f"sync_resolution: {message}")


def flavour(cell):
    suffix = cell.rsplit("_", 1)[-1]
    if suffix not in FLAVOURS:
        fail(f"no threshold flavour in cell name {cell}")
    return suffix


def corner_conditions(cell, corner):
    path = LIBERTY.format(flavour=FLAVOURS[flavour(cell)], corner=corner)
    try:
        with open(path) as liberty:
            header = liberty.read(20000)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    figures = []
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.eE+]+)\s*;", header, re.M)
        if not match:
            fail(f"{key} missing from the header of {path}")
        figures.append(float(match.group(1)))
    return figures[0], figures[1], path


def spice_value(text):
    scale = {"f": 1e-15, "a": 1e-18, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3}
    text = text.lower()
    if text[-1] in scale:
        return float(text[:-1]) * scale[text[-1]]
    return float(text)


def read_cell(cell):
    path = os.path.join(KIT, "netlist", f"asap7sc7p5t_28_{flavour(cell)}.sp")
    try:
        with open(path) as netlist:
            lines = netlist.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [index for index, line in enumerate(lines)
              if line.startswith("* Design:") and line.split()[-1] == cell]
    if len(starts) != 1:
        fail(f"cell {cell} not found once in {path}")

    joined = []
    top = False
    for line in lines[starts[0]:]:
        line = re.sub(r"\s\$.*", "", line).rstrip()
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:]
            continue
        joined.append(line)
        if line.lower().startswith(f".subckt {cell.lower()} "):
            top = True
        elif top and line.lower().startswith(".ends"):
            return joined
    fail(f"no end of {cell} in {path}")


def flatten(cell, joined, short_ohms):
    parasitic = {}
    ports = None
    devices = []
    instances = []
    couplings = []
    current = None
    for line in joined:
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        keyword = fields[0].lower()
        if keyword == ".subckt":
            current = "top" if fields[1] == cell else fields[1]
            if current == "top":
                ports = fields[2:]
            else:
                parasitic[current] = {"ports": fields[2:], "elements": []}
        elif keyword == ".ends":
            current = None
        elif current == "top" and keyword[0] in "mxc":
            {"m": devices, "x": instances, "c": couplings}[keyword[0]].append(fields)
        elif current not in (None, "top") and keyword[0] in "rc":
            parasitic[current]["elements"].append((keyword[0], fields[1], fields[2], spice_value(fields[3])))
        else:
            fail(f"unexpected line in {cell}: {line}")
    if ports is None or not devices:
        fail(f"no transistors found for {cell}")

    def ground(node):
        return "0" if node.lower() == "vss" else node

    resistors = []
    capacitors = [(ground(fields[1]), ground(fields[2]), spice_value(fields[3])) for fields in couplings]
    for fields in instances:
        name, nets, model = fields[0], fields[1:-1], fields[-1]
        if model not in parasitic or len(parasitic[model]["ports"]) != len(nets):
            fail(f"instance {name} does not match {model}")
        mapping = dict(zip(parasitic[model]["ports"], nets))
        for kind, first, second, value in parasitic[model]["elements"]:
            ends = [ground(mapping.get(node, f"{name}_{node}")) for node in (first, second)]
            (resistors if kind == "r" else capacitors).append((*ends, value))

    # The extracted view holds resistors down to 10 micro-ohm, which stall the
    # transient solver. Nodes joined by less than short_ohms are merged, and
    # every capacitor is kept.
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    pins = set(ports) | {"0"}
    for first, second, value in resistors:
        if value >= short_ohms:
            continue
        first, second = find(first), find(second)
        if first == second:
            continue
        if first in pins and second in pins:
            fail(f"pins {first} and {second} of {cell} would be merged")
        if first in pins:
            parent[second] = first
        else:
            parent[first] = second

    def net(node):
        return find(ground(node))

    lines = [f".subckt {cell} " + " ".join(ports)]
    for fields in devices:
        # the compiled model takes no width, and ngspice wants N for its devices
        parameters = [item for item in fields[6:] if not item.lower().startswith("w=")]
        lines.append(" ".join(["N" + fields[0][1:]] + [net(node) for node in fields[1:5]] + [fields[5]] + parameters))
    kept = [(net(first), net(second), value) for first, second, value in resistors if value >= short_ohms]
    lines += [f"r{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(kept, 1)
              if first != second]
    merged = [(net(first), net(second), value) for first, second, value in capacitors]
    lines += [f"c{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(merged, 1)
              if first != second]
    lines.append(".ends")
    print(f"cell {cell}: {len(devices)} transistors, {len(kept)} of {len(resistors)} resistors kept, "
          f"{len(capacitors)} capacitors")
    return "\n".join(lines) + "\n", ports


def pwl(points):
    return "pwl(" + " ".join(repr(value) if isinstance(value, float) else str(value) for value in points) + ")"


def instance(name, cell, ports, connections):
    missing = [port for port in ports if port not in connections]
    if missing:
        fail(f"no connection for pins {missing} of {cell}")
    return f"{name} " + " ".join(connections[port] for port in ports) + f" {cell}"


class Bench:
    def __init__(self, args):
        self.args = args
        self.supply, self.temperature, self.liberty = corner_conditions(args.cell, args.corner)
        self.clock_edge = 300e-12
        self.ports = {}
        bodies = []
        for cell in dict.fromkeys([args.cell, args.inverter, args.next]):
            body, self.ports[cell] = flatten(cell, read_cell(cell), args.short)
            bodies.append(body)
        with open(os.path.join(args.folder, "cells.sp"), "w") as out:
            out.write("\n".join(bodies))
        with open(os.path.join(args.folder, ".spiceinit"), "w") as init:
            init.write(f"osdi {os.path.join(KIT, 'models', 'osdi', 'bsimcmg.osdi')}\n")
            # ngspice runs two model threads by default, which spin against each other on a shared core
            init.write("set num_threads=1\n")

    def deck(self, data_time):
        args = self.args
        ramp = args.slew * 1e-12 / 0.8
        edge = self.clock_edge
        level = f"{self.supply:g}"
        clock = [0, 0, 20e-12, 0, 20e-12 + ramp, level, 120e-12, level, 120e-12 + ramp, 0,
                 edge - ramp / 2, 0, edge + ramp / 2, level]
        if args.high is not None:
            fall = edge + args.high * 1e-12
            clock += [fall - ramp / 2, level, fall + ramp / 2, 0]
        data = [0, 0, data_time - ramp / 2, 0, data_time + ramp / 2, level]
        grounded = {"VSS": "0", "VDD": "vdd", "SE": "0", "SI": "0"}
        return "\n".join([
            f"synchronizer stage {args.cell} at {args.corner}",
            f".include {os.path.join(KIT, 'models', 'ngspice', f'7nm_{args.corner}.pm')}",
            ".include cells.sp",
            f".temp {self.temperature:g}",
            f".options reltol={args.reltol:g} method=gear",
            f"vdd vdd 0 {level}",
            f"vclk clk 0 {pwl(clock)}",
            f"vdata d 0 {pwl(data)}",
            instance("xfirst", args.cell, self.ports[args.cell], dict(grounded, CLK="clk", D="d", QN="qn")),
            f"rwire qn far {args.wire_res:g}",
            f"cwire far 0 {args.wire_cap + args.extra_cap:g}f",
            instance("xinverter", args.inverter, self.ports[args.inverter],
                     {"VSS": "0", "VDD": "vdd", "A": "far", "Y": "next_d"}),
            instance("xnext", args.next, self.ports[args.next],
                     dict(grounded, CLK="clk", D="next_d", QN="next_qn")),
            "cnext next_qn 0 1f",
            f".tran 0.1p {edge + args.window * 1e-12!r} 0 {args.max_step:g}p",
            ".control",
            "run",
            f"meas tran first_out when v(qn)={self.supply / 2:g} fall=1 td={edge - ramp!r}",
            ".endc",
            ".end",
        ]) + "\n"

    def simulate(self, data_time, tag):
        deck = os.path.join(self.args.folder, f"{tag}.sp")
        log = os.path.join(self.args.folder, f"{tag}.log")
        with open(deck, "w") as out:
            out.write(self.deck(data_time))
        environment = dict(os.environ, OMP_NUM_THREADS="1", OMP_WAIT_POLICY="passive")
        try:
            result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=self.args.folder,
                                    env=environment, capture_output=True, text=True, timeout=self.args.timeout)
        except FileNotFoundError:
            fail("ngspice not found")
        except subprocess.TimeoutExpired:
            fail(f"ngspice timed out on {deck}")
        output = result.stdout + result.stderr
        with open(log, "w") as out:
            out.write(output)
        if result.returncode != 0:
            fail(f"ngspice exited {result.returncode} on {deck}, see {log}")
        for marker in ("Timestep too small", "aborted", "Error on line", "Could not find include file",
                       "unknown parameter", "unknown model", "incomplete or empty netlist"):
            if marker in output:
                fail(f"ngspice reported '{marker}' on {deck}, see {log}")
        if "No. of Data Rows" not in output:
            fail(f"ngspice ran no transient on {deck}, see {log}")
        match = re.search(r"^first_out\s*=\s*([-0-9.eE+]+)", output, re.M)
        if match:
            return float(match.group(1)) - self.clock_edge
        if re.search(r"meas tran first_out .* failed", output):
            return None
        fail(f"no result for the output measurement in {log}")

    def batch(self, times, prefix):
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.args.jobs) as pool:
            jobs = [pool.submit(self.simulate, data_time, f"{prefix}_{index:02d}")
                    for index, data_time in enumerate(times)]
            return [job.result() for job in jobs]


def capture_boundary(bench):
    edge = bench.clock_edge
    early, late = edge - 100e-12, edge + 50e-12
    nominal, missed = bench.batch([early, late], "ends")
    if nominal is None:
        fail("no output transition with data 100 ps ahead of the clock")
    if missed is not None:
        fail("data 50 ps after the clock was still captured")

    # parallel search, one simulation per core and round
    rounds = 0
    while late - early > 1e-21:
        rounds += 1
        if rounds > 40:
            fail("the search for the capture boundary did not converge")
        times = [early + (late - early) * (index + 1) / (bench.args.jobs + 1) for index in range(bench.args.jobs)]
        for data_time, delay in zip(times, bench.batch(times, f"search{rounds:02d}")):
            if delay is None:
                late = data_time
                break
            early = data_time
    print(f"capture boundary: data {(edge - late) * 1e12:.4f} ps ahead of the clock, "
          f"bracket {late - early:.1e} s after {rounds} rounds")
    return nominal, late


def least_squares(xs, ys):
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    offset = mean_y - slope * mean_x
    residuals = [y - offset - slope * x for x, y in zip(xs, ys)]
    r2 = 1.0 - sum(r * r for r in residuals) / sum((y - mean_y) ** 2 for y in ys)
    return slope, offset, r2, max(abs(r) for r in residuals)


def fit(args, points, nominal):
    # The shallow points still bend towards the nominal delay, and below about
    # 1e-18 s the solver's own error moves the delay by several picoseconds, so
    # the fit takes the offsets between and stops at the first irregular step.
    fitted = [(offset, delay) for offset, delay in points
              if args.fit_to * 1e-12 <= offset <= args.fit_from * 1e-12
              and delay <= (args.window - args.window_margin) * 1e-12]
    if len(fitted) < 2:
        fail(f"only {len(fitted)} points in the fit range")
    steps = sorted(deeper[1] - shallower[1] for shallower, deeper in zip(fitted, fitted[1:]))
    typical = steps[len(steps) // 2]
    for index in range(1, len(fitted)):
        step = fitted[index][1] - fitted[index - 1][1]
        if not 0.5 * typical <= step <= 1.5 * typical:
            print(f"irregular step of {step * 1e12:.2f} ps at offset {fitted[index][0]:.3e} s, deeper points dropped")
            fitted = fitted[:index]
            break
    if len(fitted) < MIN_POINTS:
        fail(f"poor fit: only {len(fitted)} points, at least {MIN_POINTS} needed")

    xs = [math.log(offset) for offset, _ in fitted]
    ys = [delay for _, delay in fitted]
    slope, intercept, r2, worst = least_squares(xs, ys)
    tau = -slope
    if tau <= 0:
        fail(f"poor fit: the delay does not grow as the offset shrinks (slope {slope * 1e12:.2f} ps)")
    half = len(fitted) // 2
    tau_shallow = -least_squares(xs[:half], ys[:half])[0]
    tau_deep = -least_squares(xs[half:], ys[half:])[0]
    spread = abs(tau_deep - tau_shallow) / tau
    span = (max(ys) - min(ys)) / tau
    # the window counts both sides of the boundary, and t_r is counted from the nominal delay
    window = 2.0 * math.exp((intercept - nominal) / tau)

    print(f"nominal clock to output {nominal * 1e12:.2f} ps (data 100 ps ahead)")
    print(f"fit: {len(fitted)} points, offsets {fitted[-1][0]:.2e} to {fitted[0][0]:.2e} s, "
          f"clock to output {min(ys) * 1e12:.1f} to {max(ys) * 1e12:.1f} ps")
    print(f"fit: r2 {r2:.6f}, largest residual {worst * 1e12:.2f} ps, "
          f"tau {tau_shallow * 1e12:.2f} ps on the shallow half and {tau_deep * 1e12:.2f} ps on the deep half")
    print(f"tau {tau * 1e12:.2f} ps")
    print(f"T0 {window * 1e12:.3f} ps")

    problems = []
    if r2 < MIN_R2:
        problems.append(f"r2 {r2:.6f} below {MIN_R2}")
    if spread > MAX_TAU_SPREAD:
        problems.append(f"the halves differ by {spread:.1%}, more than {MAX_TAU_SPREAD:.0%}")
    if span < MIN_SPAN_TAU:
        problems.append(f"the points cover {span:.1f} tau of delay, less than {MIN_SPAN_TAU:g}")
    if problems:
        fail("poor fit: " + "; ".join(problems))
    return tau, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder for decks and logs, outside the repository")
    parser.add_argument("--corner", default="SS", choices=["SS", "TT", "FF"])
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L", help="first stage")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L", help="cell between the stages")
    parser.add_argument("--next", default="SDFHx1_ASAP7_75t_L", help="second stage")
    parser.add_argument("--wire-res", type=float, default=109.0, help="ohm")
    parser.add_argument("--wire-cap", type=float, default=0.165, help="fF")
    parser.add_argument("--extra-cap", type=float, default=0.52, help="other pins on the first stage's output, fF")
    parser.add_argument("--slew", type=float, default=20.0, help="clock and data transition, 10 to 90%%, ps")
    parser.add_argument("--window", type=float, default=400.0, help="simulated time after the clock edge, ps")
    parser.add_argument("--high", type=float, help="clock high time after the edge, ps (default: all of the window)")
    parser.add_argument("--short", type=float, default=20.0, help="extracted resistors below this are shorted, ohm")
    parser.add_argument("--fit-from", type=float, default=1e-2, help="largest offset in the fit, ps")
    parser.add_argument("--fit-to", type=float, default=1e-6, help="smallest offset in the fit, ps")
    parser.add_argument("--window-margin", type=float, default=60.0,
                        help="delays this close to the window end are left out, ps")
    parser.add_argument("--reltol", type=float, default=1e-4)
    parser.add_argument("--max-step", type=float, default=0.5, help="ps")
    parser.add_argument("--timeout", type=float, default=300.0, help="per simulation, s")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--mtbf", action="append", default=[], metavar="NAME:RESOLUTION_PS:CLOCK_HZ:DATA_HZ")
    args = parser.parse_args()

    if not 1 <= args.jobs <= 4:
        fail("--jobs must be 1 to 4")
    repository = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    args.folder = os.path.realpath(args.folder)
    if os.path.commonpath([args.folder, repository]) == repository:
        fail("the work folder must be outside the repository")
    os.makedirs(args.folder, exist_ok=True)

    bench = Bench(args)
    print(f"corner {args.corner}: {bench.supply:g} V, {bench.temperature:g} C, from {bench.liberty}")
    nominal, boundary = capture_boundary(bench)

    # delay against offset, four points a decade
    offsets = [10 ** (exponent / 4) for exponent in range(-72, -43)]
    delays = bench.batch([boundary - offset for offset in offsets], "sweep")
    points = sorted(zip(offsets, delays), reverse=True)
    for offset, delay in points:
        if delay is None:
            fail(f"no output transition at offset {offset:.3e} s")
        print(f"offset {offset:.3e} s, clock to output {delay * 1e12:.3f} ps")
    tau, window = fit(args, points, nominal)

    for entry in args.mtbf:
        try:
            name, resolution, clock_rate, data_rate = entry.split(":")
            resolution, clock_rate, data_rate = float(resolution) * 1e-12, float(clock_rate), float(data_rate)
        except ValueError:
            fail(f"cannot read --mtbf {entry}")
        exponent = (resolution / tau - math.log(window * clock_rate * data_rate)) / math.log(10)
        years = exponent - math.log10(365.25 * 86400)
        print(f"mtbf {name}: t_r {resolution * 1e12:.1f} ps, clock {clock_rate:.4g} Hz, data {data_rate:.4g} Hz, "
              f"1e{years:.1f} years")


if __name__ == "__main__":
    main()
