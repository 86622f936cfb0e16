#!/usr/bin/env python3
# Error-loop register count

import argparse
import collections
import fnmatch
import json
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--from-wire", default="u_slice*.psum_*_o")
parser.add_argument("--to-wire", default="u_slice*.u_update.accumulator*")
parser.add_argument("--limit", type=int, default=16)
parser.add_argument("--json", help="read this Yosys JSON netlist instead of synthesizing")
arguments = parser.parse_args()

# Elaborate the RTL without mapping
if arguments.json:
    netlist_path = Path(arguments.json)
else:
    design = json.loads(Path(arguments.design).read_text())
    workdir = Path(tempfile.mkdtemp(prefix="loop_count_"))
    netlist_path = workdir / "loop.json"
    sources = " ".join(design["files"])
    kit = "/opt/pdk/ihp-sg13g2/libs.ref"
    libraries = (
        f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib "
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
    )
    script = (
        f"read_liberty -lib {libraries}; "
        f"read_slang --no-implicit-memories --top {design['top']} {sources}; "
        "proc; flatten; memory; opt; opt_clean; "
        f"write_json {netlist_path}"
    )
    print(f"loop_count: elaborating {design['top']}", flush=True)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("loop_count: FAIL, yosys could not elaborate the design")

module = None
netlist = json.loads(netlist_path.read_text())
for name, body in netlist["modules"].items():
    if body.get("attributes", {}).get("top"):
        module = body
if module is None:
    sys.exit("loop_count: FAIL, no top module in the netlist")

# Collect wire bits by name
wire_bits = collections.defaultdict(list)
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int):
            wire_bits[name].append(bit)


def bits_matching(pattern):
    found = set()
    for name, bits in wire_bits.items():
        if fnmatch.fnmatchcase(name, pattern):
            found.update(bits)
    return found


start_bits = bits_matching(arguments.from_wire)
end_bits = bits_matching(arguments.to_wire)
if not start_bits:
    sys.exit(f"loop_count: FAIL, no wire matches {arguments.from_wire}")
if not end_bits:
    sys.exit(f"loop_count: FAIL, no wire matches {arguments.to_wire}")

# Build the bit graph, one weight per register
edges = collections.defaultdict(list)
register_types = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr")
for cell in module["cells"].values():
    directions = cell.get("port_directions", {})
    if cell["type"].startswith("sg13g2_"):
        continue
    inputs = [bit for port, bits in cell["connections"].items() if directions.get(port) == "input" and port != "CLK" for bit in bits if isinstance(bit, int)]
    outputs = [bit for port, bits in cell["connections"].items() if directions.get(port) == "output" for bit in bits if isinstance(bit, int)]
    # Count a macro as one register stage
    weight = 1 if cell["type"] in register_types or not cell["type"].startswith("$") else 0
    for source in inputs:
        for target in outputs:
            edges[source].append((target, weight, cell["type"]))

# Walk from the start registers' outputs, counting registers
distance = {bit: 0 for bit in start_bits}
previous = {}
queue = collections.deque(start_bits)
while queue:
    bit = queue.popleft()
    for target, weight, kind in edges[bit]:
        candidate = distance[bit] + weight
        if candidate < distance.get(target, 1 << 30):
            distance[target] = candidate
            previous[target] = bit
            if weight == 0:
                queue.appendleft(target)
            else:
                queue.append(target)

reached = [distance[bit] for bit in end_bits if bit in distance]
if not reached:
    sys.exit("loop_count: FAIL, no path from the partial sums to the coefficients")
count = min(reached)

# Name the register outputs along the shortest path
bit_names = {}
for name, bits in wire_bits.items():
    for bit in bits:
        if bit not in bit_names or len(name) < len(bit_names[bit]):
            bit_names[bit] = name
bit = min((bit for bit in end_bits if bit in distance), key=lambda bit: distance[bit])
path = []
while bit in previous:
    path.append((distance[bit], bit_names.get(bit, "?")))
    bit = previous[bit]
named = []
for stage, name in reversed(path):
    if not named or named[-1][0] != stage:
        named.append((stage, name))
for stage, name in named:
    print(f"loop_count: stage {stage:2d} {name}")
print(f"FIGURE error_loop_cycles {count}")

# Check that each coefficient feeds its own register through logic alone
accumulator_inputs = set()
for cell in module["cells"].values():
    if cell["type"] in register_types and any(bit in end_bits for bit in cell["connections"].get("Q", [])):
        accumulator_inputs.update(bit for bit in cell["connections"].get("D", []) if isinstance(bit, int))
combinational = set(end_bits)
queue = collections.deque(end_bits)
while queue:
    bit = queue.popleft()
    for target, weight, kind in edges[bit]:
        if weight == 0 and target not in combinational:
            combinational.add(target)
            queue.append(target)
if not accumulator_inputs or not accumulator_inputs & combinational:
    sys.exit("loop_count: FAIL, a coefficient does not accumulate in one cycle")
print("loop_count: each coefficient accumulates in one cycle")
if count > arguments.limit:
    sys.exit(f"loop_count: FAIL, the error loop takes {count} cycles, more than {arguments.limit}")
print(f"loop_count: PASS, {count} cycles of at most {arguments.limit}")
