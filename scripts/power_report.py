#!/usr/bin/env python3
# Power by unit and kind from a sign-off power report

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "COUT", "SUM"}
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clksplit|clkleaf|clkgate_delay|clkdelay|delaybuf|eco_clkdelay|eco_skew)")


def fail(message):
    print(f"power report: FAIL, {message}")
    sys.exit(1)


# Read instances, their cells and the nets on each pin of a flat netlist
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


# Toggle rate and duty of each net from the activity that sign-off annotated
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$").replace("\\\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


# The unit of a hierarchical name: its first level, and the second inside the error loop
def unit_of(name):
    parts = name.split("/")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_loop" and len(parts) > 2 and parts[1].startswith("u_"):
        return "/".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of one level")
    parser.add_argument("--netlist", required=True, help="final netlist of that level")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, default=7.272)
    parser.add_argument("--before-eco", help="instance and master of each cell ahead of the timing ECO")
    arguments = parser.parse_args()

    rows = list(csv.DictReader(open(f"{arguments.signoff}/power/instances.tsv"), delimiter="\t"))
    if not rows:
        fail("power/instances.tsv is empty")
    instances = read_netlist(arguments.netlist)
    activity = read_activity(f"{arguments.signoff}/activity/activity.tcl")
    frequency = 1e3 / arguments.period

    # Find each net's driver and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("RM_") and "DOUT" in pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Nets reached from a net through the cells that pass a clock, and the other cells that they reach
    def tree_below(start, passing):
        nets = set()
        ends = []
        frontier = [start]
        while frontier:
            net = frontier.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if re.match(passing, cell) and pin in ("A", "CLK"):
                    frontier.extend(out_net for out_pin, out_net in pins.items() if out_pin in OUTPUT_PINS)
                else:
                    ends.append(name)
        return nets, ends

    # Clock nets: everything reached from the clock port through buffers, inverters and clock gates
    clock_nets = tree_below(arguments.clock, r"sg13g2_(buf|inv|s?lgcp|dly)")[0]

    # Kind of each instance
    def kind(name, cell):
        pins = instances.get(name, (cell, {}))[1]
        if cell.startswith("RM_"):
            return "SRAM"
        if cell == "tap_slice":
            return "slice"
        if "lgcp" in cell:
            return "clock gate"
        if "dfrbp" in cell:
            return "register"
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if outputs and all(net in clock_nets for net in outputs):
            return "clock buffer"
        if re.match(r"sg13g2_(buf|inv|dly)", cell):
            return "buffer"
        if re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
            return "other"
        return "logic"

    # Unit of registers and macros from their names, of clock cells from the gated clock they carry,
    # and of logic from the registers that it feeds
    unit = {}
    for name, (cell, pins) in instances.items():
        named = unit_of(name) or unit_of(pins.get("Q", ""))
        if named:
            unit[name] = named
    for net in clock_nets:
        match = re.search(r"(u_\w+(/u_\w+)?)/\w+_clk", net)
        name = drivers.get(net)
        if name and name not in unit:
            unit[name] = unit_of(match.group(0)) if match else "clock root"
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in instances.items():
            if name in unit:
                continue
            found = collections.Counter()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for load, _ in loads[net]:
                        if load in unit:
                            found[unit[load]] += 1
            if found:
                unit[name] = found.most_common(1)[0][0]
                changed = True

    # Sum power by unit and kind
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        which = kind(name, cell)
        entry = by_kind[which]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        by_unit[unit.get(name, "other")][which] += internal + switching + leakage
        total += internal + switching + leakage

    # Split the registers' internal power into a part per clock edge and a part per output toggle, by a least
    # squares fit over every register with an annotated output
    points = []
    for row in rows:
        if kind(row["instance"], row["cell"]) != "register":
            continue
        toggles = activity.get(f"{row['instance']}/Q".replace("/", "."))
        clocked = activity.get(f"{row['instance']}/CLK".replace("/", "."))
        if toggles is None or clocked is None:
            continue
        points.append((clocked[0] / 2e6, toggles[0] / 2e6, float(row["internal_w"]) * 1e3))
    if len(points) < 10:
        fail(f"only {len(points)} registers with annotated clock and output pins")
    sums = [[0.0] * 3 for _ in range(3)]
    for clock_rate, toggle_rate, power in points:
        vector = (clock_rate, toggle_rate)
        for i in range(2):
            for j in range(2):
                sums[i][j] += vector[i] * vector[j]
            sums[i][2] += vector[i] * power
    determinant = sums[0][0] * sums[1][1] - sums[0][1] * sums[1][0]
    per_clock = (sums[0][2] * sums[1][1] - sums[0][1] * sums[1][2]) / determinant
    per_toggle = (sums[0][0] * sums[1][2] - sums[1][0] * sums[0][2]) / determinant
    clock_part = sum(clock_rate * per_clock for clock_rate, _, _ in points)

    print(f"power report: {arguments.signoff}, {len(rows)} instances, {total:.2f} mW")
    print(f"{'kind':14s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for which, (count, internal, switching, leakage) in sorted(by_kind.items(), key=lambda item: -sum(item[1][1:])):
        print(f"{which:14s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {internal + switching + leakage:8.3f}")
    print(f"register clock pins: {clock_part:.3f} mW of the registers' internal power "
          f"({per_clock * 1e3:.2f} pJ an edge of {len(points)} registers, {per_toggle * 1e3:.2f} pJ an output toggle)")
    kinds = [which for which, entry in sorted(by_kind.items(), key=lambda item: -sum(item[1][1:]))]
    print()
    print(f"{'unit':22s} {'total':>8s} " + " ".join(f"{which[:12]:>12s}" for which in kinds))
    for name, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"{name:22s} {sum(parts.values()):8.3f} " + " ".join(f"{parts.get(which, 0.0):12.3f}" for which in kinds))

    # Cells that the timing ECO added or resized, from the masters ahead of it
    if arguments.before_eco:
        before = dict(line.rstrip("\n").replace("\\", "").split("\t") for line in open(arguments.before_eco)
                      if "\t" in line)
        if not before:
            fail(f"no instance read from {arguments.before_eco}")
        added = [0, 0.0]
        resized = [0, 0.0]
        for row in rows:
            power = float(row["total_w"]) * 1e3
            name = row["instance"]
            if kind(name, row["cell"]) == "other":
                continue
            if name not in before:
                added[0] += 1
                added[1] += power
            elif before[name] != row["cell"]:
                resized[0] += 1
                resized[1] += power
        print()
        print(f"timing ECO: {added[0]} cells added, {added[1]:.3f} mW; {resized[0]} cells resized, "
              f"{resized[1]:.3f} mW in their new sizes")

    # Clock gates: how often each is enabled in the workload, and how many registers it clocks
    print()
    print(f"{'clock gate':44s} {'enabled':>8s} {'registers':>9s}")
    for name, (cell, pins) in sorted(instances.items()):
        if "lgcp" not in cell:
            continue
        gated = pins.get("GCLK")
        # Sign-off keys activity by pin, with dots for the hierarchy
        rate = activity.get(f"{name}/GCLK".replace("/", "."), (None, None))[0]
        if rate is None:
            fail(f"no activity on the output of {name}")
        ends = tree_below(gated, r"sg13g2_(buf|inv)")[1]
        registers = sum(1 for load in ends if "dfrbp" in instances[load][0])
        print(f"{name:44s} {rate / (2e6 * frequency):8.3f} {registers:9d}")


main()
