# Antenna figures of the slice abstract
import os
import sys

import odb

odb_path = os.environ["ABSTRACT_ODB"]
lef_path = os.environ["ABSTRACT_LEF"]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Read the kit's cumulative ratio limit
limit = min(
    layer.getDefaultAntennaRule().getCAR()
    for layer in db.getTech().getLayers()
    if layer.getType() == "ROUTING" and layer.hasDefaultAntennaRule() and layer.getDefaultAntennaRule().getCAR() > 0
)


# Take the largest entry of a pin's antenna list, as the antenna checker does
def largest(entries):
    return max([area for area, layer in entries], default=0.0)


# Sum the routed wire rectangles of a net on each layer. Rectangles overlap where wires join,
# so the sum is slightly above the drawn area.
def wire_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            layer = shape.shape.getTechLayer().getName()
            areas[layer] = areas.get(layer, 0.0) + shape.shape.getBox().area() / dbu**2
    return areas


# Collect the figures of every signal pin: gate area behind an input, diffusion area behind an output
figures = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getSigType() in ("POWER", "GROUND") or net is None:
        continue
    lines = []
    areas = wire_areas(net)
    if bterm.getIoType() == "INPUT":
        gate = 0.0
        diode = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
                gate += largest(mterm.getDefaultAntennaModel().getGateArea())
            if iterm.isInputSignal():
                diode += largest(mterm.getDiffArea())

        # The level above ignores a block pin's partial metal areas in check_antennas (OpenROAD 26Q2). Take the
        # block's own wires off the gate area instead, so that the level above gets only the ratio those wires
        # leave. The sum counts every wire of the net, whichever layer joins it to the gate, and so errs on the
        # safe side. A pin whose wires use up the limit keeps a twentieth of its gate area, and the level above
        # then gives it a diode. A net with a diode of its own keeps its full gate area.
        effective = gate
        if diode == 0.0:
            effective = max(gate - sum(areas.values()) / limit, gate / 20)
        if effective < gate / 2:
            print(f"abstract: {bterm.getName()} gate area {effective:.4f} of {gate:.4f} um2 for its own wires")
        lines.append(f"ANTENNAGATEAREA {effective:.4f} ;")
    else:
        diff = sum(largest(iterm.getMTerm().getDiffArea()) for iterm in net.getITerms() if iterm.isOutputSignal())
        lines.append(f"ANTENNADIFFAREA {diff:.4f} ;")
    for layer, area in sorted(areas.items()):
        lines.append(f"ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;")
    figures[bterm.getName()] = lines

# Write the figures into each pin of the abstract, ahead of its shapes
with open(lef_path) as source:
    lines = source.read().split("\n")
output = []
done = set()
pin = None
for line in lines:
    if line.startswith("  PIN "):
        pin = line.split()[1]
    if line == "    PORT" and pin in figures and pin not in done:
        output.extend(f"    {figure}" for figure in figures[pin])
        done.add(pin)
    output.append(line)

missing = sorted(set(figures) - done)
if missing:
    sys.exit(f"abstract: {lef_path} has no pin for {len(missing)} ports, {missing[0]} first")
with open(lef_path, "w") as target:
    target.write("\n".join(output))
inputs = sum(1 for name in done if figures[name][0].startswith("ANTENNAGATEAREA"))
print(f"abstract: antenna figures on {len(done)} pins of {lef_path}, {inputs} inputs and {len(done) - inputs} outputs")
