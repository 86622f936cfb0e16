#!/usr/bin/env python3
# Functional ECO patch between two synthesized netlists

import os
import random
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^sg13g2_s?df|^sg13g2_s?lgcp|^sg13g2_dl")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PATTERNS = 1 << 14
ONES = (1 << PATTERNS) - 1


def fail(message):
    print("eco diff: %s" % message)
    print("eco diff: FAIL")
    sys.exit(1)


# Read pin directions and output functions of every cell of the Liberty files
def read_directions(paths, functions=None):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and cell and pin and functions is not None:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return directions


# Turn a Liberty function into a Python expression on bit vectors
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        expression = "ZERO" if expression.strip() == "0" else "ONES"
    return compile(expression, text, "eval")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.cells = {}
        self.alias = {}
        self.rename = {}
        self.bus_width = {}
        self.parse(path)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                fail("%s: no Liberty cell %s for %s" % (path, master, name))
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = pin_directions.get(pin, pin_directions.get(base))
                if direction is None:
                    fail("%s: pin %s of %s has no direction" % (path, pin, master))
                net = self.resolve(net)
                if direction == "output":
                    if net in self.drivers:
                        fail("%s: net %s has two drivers" % (path, net))
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.resolve(port)] = ("port", port)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                fail("%s: alias loop at %s" % (self.path, net))
        return net

    def expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for part in split_top(text[1:-1]):
                bits.extend(self.expand(part))
            return bits
        name = net_name(text)
        if name in self.bus_width and not text.startswith("\\"):
            high, low = self.bus_width[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                kind = match.group(1)
                for name in split_top(match.group(5)):
                    name = net_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        self.bus_width[name] = (high, low)
                        bits = ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if kind in ("input", "output"):
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if match:
                left = self.expand(match.group(1))
                right = self.expand(match.group(2))
                if len(left) != len(right):
                    fail("%s: assignment widths differ: %s" % (path, statement[:80]))
                for target, source in zip(left, right):
                    if re.match(r"^\d+'b[01]$", source):
                        fail("%s: constant assignment %s" % (path, statement[:80]))
                    if target != source:
                        self.alias[target] = source
                continue
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail("%s: cannot read statement: %s" % (path, statement[:120]))
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for connection in split_top(connections):
                connection = connection.strip()
                if not connection:
                    continue
                pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
                if not pin_match:
                    fail("%s: cannot read connection %s of %s" % (path, connection[:80], name))
                pin, value = pin_match.group(1), pin_match.group(2).strip()
                if not value:
                    continue
                bits = self.expand(value)
                if len(bits) == 1 and not value.startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            for bit in pins.values():
                if re.match(r"^\d+'b", bit):
                    fail("%s: constant on %s" % (path, name))
            self.cells[name] = (master, pins)


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char in " \t\n":
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char in " \t\n":
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Signatures:
    def __init__(self, directions):
        self.directions = directions
        self.table = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of(self, netlist, memo, net):
        net = netlist.resolve(net)
        if net in memo:
            return memo[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            key = ("undriven", net)
        elif driver[0] == "port":
            key = ("port", driver[1])
        else:
            name, pin = driver
            master, pins = netlist.cells[name]
            if TIE.match(master):
                key = ("tie", master)
            elif SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
                key = ("state", netlist.rename.get(name, name), pin)
            else:
                inputs = []
                for input_pin in sorted(pins):
                    if self.directions[master].get(input_pin) == "input":
                        inputs.append((input_pin, self.of(netlist, memo, pins[input_pin])))
                key = (master, tuple(inputs))
        memo[net] = self.intern(key)
        return memo[net]


# Name of the leaf that drives a net (a port, a state element under its released name, or nothing), or None for
# a net driven by a cell of logic
def leaf_key(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven:" + net
    if driver[0] == "port":
        return "port:" + driver[1]
    name, pin = driver
    master = netlist.cells[name][0]
    if SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
        return "state:%s/%s" % (netlist.rename.get(name, name), pin)
    return None


# Values of every net on random patterns, the same patterns at the same state outputs and ports of both netlists
class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def leaf(self, key):
        return random.Random(key).getrandbits(PATTERNS)

    def of(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        key = leaf_key(netlist, net)
        if key is not None:
            value = self.leaf(key)
        else:
            name, pin = netlist.drivers[net]
            master, pins = netlist.cells[name]
            if master == "sg13g2_tiehi":
                value = ONES
            elif master == "sg13g2_tielo":
                value = 0
            else:
                inputs = {"ONES": ONES, "ZERO": 0}
                for input_pin, input_net in pins.items():
                    if input_pin != pin:
                        inputs[input_pin] = self.of(input_net)
                value = eval(self.functions[(master, pin)], {}, inputs) & ONES
        self.values[net] = value
        return value


# Leaves that a net reads (ports, and state elements under their released names), one bit each, shared by
# both netlists. A match by value counts only between nets that read the same leaves.
class Supports(Signatures):
    def leaf(self, key):
        return 1 << self.intern(key)

    def of(self, netlist, memo, net):
        net = netlist.resolve(net)
        if net in memo:
            return memo[net]
        key = leaf_key(netlist, net)
        support = 0
        if key is not None:
            support = self.leaf(key)
        else:
            master, pins = netlist.cells[netlist.drivers[net][0]]
            for input_pin in pins:
                if not TIE.match(master) and self.directions[master].get(input_pin) == "input":
                    support |= self.of(netlist, memo, pins[input_pin])
        memo[net] = support
        return support


# A value that random patterns tell apart from others: each state on at least one pattern in 64
def telling(value):
    ones = bin(value).count("1")
    return PATTERNS // 64 <= ones <= PATTERNS - PATTERNS // 64


# Input pins of state elements and macros, and output ports
def endpoints(netlist, directions):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not (SEQUENTIAL.match(master) or not master.startswith("sg13g2_")):
            continue
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if directions[master].get(pin, directions[master].get(base)) == "input":
                points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def main():
    print("eco diff: reading Liberty")
    functions = {}
    directions = read_directions(os.environ["ECO_LIBERTY"].split(), functions)
    old = Netlist(os.environ["ECO_OLD_NETLIST"], directions)
    new = Netlist(os.environ["ECO_NEW_NETLIST"], directions)
    print("eco diff: %d cells in %s, %d in %s" % (len(old.cells), old.path, len(new.cells), new.path))

    signatures = Signatures(directions)
    supports = Supports(directions)
    old_memo = {}
    new_memo = {}
    old_support = {}
    new_support = {}
    old_points = endpoints(old, directions)
    new_points = endpoints(new, directions)
    old_simulation = Simulation(old, functions)
    new_simulation = Simulation(new, functions)
    for net in old.drivers:
        signatures.of(old, old_memo, net)
        old_simulation.of(net)
    print("eco diff: %d old nets simulated on %d patterns" % (len(old_simulation.values), PATTERNS))

    # Reference in the database for each function that the old netlist already has
    existing = {}
    for net, driver in old.drivers.items():
        ident = old_memo[net]
        if ident in existing:
            continue
        if driver[0] == "port":
            existing[ident] = "port:%s" % driver[1]
            continue
        name, pin = driver
        master = old.cells[name][0]
        if TIE.match(master):
            continue
        existing[ident] = "pin:%s/%s" % (name, pin)

    # Match flops that synthesis named afresh to released ones with the same clock and next state, round by
    # round, since each match can make the next states of others equal. A next state matched by value must
    # also read the same leaves.
    old_state = {name for name, (master, _) in old.cells.items() if SEQUENTIAL.match(master)}
    new_state = {name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
    rename = new.rename
    while True:
        new_memo.clear()
        new_support.clear()
        new_simulation.values.clear()
        candidates = {}
        for name in sorted(old_state - new_state - set(rename.values())):
            pins = old.cells[name][1]
            clock = signatures.of(old, old_memo, pins["CLK"])
            value = old_simulation.of(pins["D"])
            candidates.setdefault(("key", clock, signatures.of(old, old_memo, pins["D"])), []).append(name)
            if telling(value):
                support = supports.of(old, old_support, pins["D"])
                candidates.setdefault(("value", clock, value, support), []).append(name)
        taken = set()
        for name in sorted(new_state - old_state - set(rename)):
            pins = new.cells[name][1]
            clock = signatures.of(new, new_memo, pins["CLK"])
            value = new_simulation.of(pins["D"])
            keys = [("key", clock, signatures.of(new, new_memo, pins["D"]))]
            if telling(value):
                keys.append(("value", clock, value, supports.of(new, new_support, pins["D"])))
            for key in keys:
                free = [old_name for old_name in candidates.get(key, []) if old_name not in taken]
                if free:
                    rename[name] = free[0]
                    taken.add(free[0])
                    break
        if not taken:
            break
    new_memo.clear()
    new_support.clear()
    new_simulation.values.clear()
    print("eco diff: %d flops of the new netlist matched to released flops of other names" % len(rename))

    # Endpoints whose function changed, and state elements added or removed. An endpoint of another structure
    # stays only where simulation tells its value apart and both cones read the same leaves, so that a flop
    # which one netlist lacks or which stands at another stage cannot hide behind an equal value.
    added_state = new_state - old_state - set(rename)
    removed_state = old_state - new_state - set(rename.values())
    changed = []
    matched = 0
    refused = 0
    for point, net in sorted(new_points.items()):
        ident = signatures.of(new, new_memo, net)
        old_point = (rename.get(point[0], point[0]), point[1])
        if old_point in old_points:
            old_net = old_points[old_point]
            if signatures.of(old, old_memo, old_net) != ident:
                value = new_simulation.of(net)
                if not telling(value) or value != old_simulation.of(old_net):
                    changed.append(point)
                elif supports.of(new, new_support, net) != supports.of(old, old_support, old_net):
                    changed.append(point)
                    refused += 1
                else:
                    matched += 1
        elif point[0] != "port":
            changed.append(point)
    print("eco diff: %d endpoints of another structure kept by simulation, %d with equal values refused for "
          "other leaves" % (matched, refused))
    added = sorted(added_state)
    removed = sorted(removed_state)
    for name in added + removed:
        if not re.match(r"^sg13g2_dfrbpq_\d$", (new.cells.get(name) or old.cells[name])[0]):
            fail("state element %s is not a plain flop" % name)
    print("eco diff: %d endpoints changed, %d flops added, %d flops removed" % (len(changed), len(added), len(removed)))

    # Reference for each function that simulation tells apart, where the structure differs, by value and leaves
    by_value = {}
    for net, driver in old.drivers.items():
        value = old_simulation.values[old.resolve(net)]
        if not telling(value):
            continue
        key = (value, supports.of(old, old_support, net))
        if key in by_value:
            continue
        if driver[0] == "port":
            by_value[key] = "port:%s" % driver[1]
        elif not TIE.match(old.cells[driver[0]][0]):
            by_value[key] = "pin:%s/%s" % driver

    # Build each changed endpoint's cone from new cells, down to functions the database already has
    operations = []
    realized = {}
    counter = [0]

    def realize(net):
        net = new.resolve(net)
        if net in realized:
            return realized[net]
        ident = signatures.of(new, new_memo, net)
        value_key = (new_simulation.of(net), supports.of(new, new_support, net))
        driver = new.drivers.get(net)
        if driver is None:
            fail("net %s of the new netlist has no driver" % net)
        if driver[0] != "port" and TIE.match(new.cells[driver[0]][0]):
            reference = "tie:%s" % new.cells[driver[0]][0]
        elif ident in existing:
            reference = existing[ident]
        elif telling(value_key[0]) and value_key in by_value:
            reference = by_value[value_key]
        elif driver[0] != "port" and driver[0] in added:
            reference = "pin:%s/Q" % driver[0]
        elif driver[0] == "port" or driver[0] not in new.cells:
            fail("net %s has no counterpart" % net)
        else:
            name, pin = driver
            master, pins = new.cells[name]
            if SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
                fail("state element %s of the new netlist has no counterpart" % name)
            cell = "eco_function_%d" % counter[0]
            counter[0] += 1
            reference = "net:%s_net" % cell
            realized[net] = reference
            operations.append("cell %s %s" % (cell, master))
            operations.append("connect %s %s %s" % (cell, pin, reference))
            for input_pin in sorted(pins):
                if directions[master].get(input_pin) == "input":
                    operations.append("connect %s %s %s" % (cell, input_pin, realize(pins[input_pin])))
        realized[net] = reference
        return reference

    for name in added:
        operations.append("flop %s" % name)
        master, pins = new.cells[name]
        clock_net = new.resolve(pins["CLK"])
        peers = [rename.get(load, load) for load, pin in new.loads.get(clock_net, [])
                 if pin == "CLK" and rename.get(load, load) in old_state]
        if not peers:
            fail("new flop %s shares its clock with no existing flop" % name)
        operations.append("clock %s %s" % (name, " ".join(sorted(peers))))
    for point in changed:
        name, pin = point
        if name == "port":
            fail("output port %s changed; the stage rewires flops and macro inputs only" % pin)
        if pin == "CLK":
            if name in added:
                continue
            fail("clock of %s changed" % name)
        net = new_points[point]
        reference = realize(net)
        operations.append("rewire %s %s %s" % (rename.get(name, name), pin, reference))
    for name in removed:
        operations.append("remove %s" % name)

    cells = sum(1 for line in operations if line.startswith("cell "))
    print("eco diff: %d new logic cells" % cells)
    with open(os.environ["ECO_PATCH"], "w") as handle:
        handle.write("# Functional patch, generated by flow/eco_diff.py\n")
        handle.write("\n".join(operations) + "\n")
    with open(os.environ["ECO_PATCH"] + ".summary", "w") as handle:
        handle.write("endpoints_changed %d\nflops_added %d\nflops_removed %d\nflops_renamed %d\nlogic_cells_added %d\n"
                     % (len(changed), len(added), len(removed), len(rename), cells))
        for point in changed:
            handle.write("changed %s/%s\n" % point)
        for name in added:
            handle.write("added %s\n" % name)
        for name in removed:
            handle.write("removed %s\n" % name)
        for name in sorted(rename):
            handle.write("renamed %s %s\n" % (name, rename[name]))
    print("eco diff: wrote %s" % os.environ["ECO_PATCH"])


if __name__ == "__main__":
    main()
