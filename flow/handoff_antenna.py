import collections
import os
import re
import sys

import odb
import openroad
import utl


def fail(text):
    utl.report(f"handoff: {text}")
    sys.exit(1)


# FINAL DATABASE
# This step is Python because the Tcl binding of dbMTerm cannot return the antenna areas.
build = os.environ["BUILD_DIR"]
database = openroad.Design.createDetachedDb()
odb.read_db(database, f"{build}/final.odb")
block = database.getChip().getBlock()
units = block.getDefUnits()
layers = [layer.getName() for layer in database.getTech().getLayers()]


def area(box):
    return box.getDX() * box.getDY() / units**2


# AREAS ON EACH SIGNAL PORT NET
# Gate and diffusion areas are summed over every cell pin on the net. The wire shapes give the
# partial metal and cut areas by layer. Overlaps of segments and via pads are counted twice, so
# those areas err high.
statements = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(value for value, layer in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(value for value, layer in mterm.getDiffArea())

    metal = collections.defaultdict(float)
    cut = collections.defaultdict(float)
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    metal[shape.shape.getTechLayer().getName()] += area(shape.shape)
                    continue
                via = shape.shape.getTechVia() or shape.shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    sums = cut if layer.getType() == "CUT" else metal
                    sums[layer.getName()] += area(box)

    name = bterm.getName()
    direction = bterm.getIoType()
    if direction == "INPUT" and gate == 0:
        fail(f"input {name} reaches no gate area")
    if direction == "OUTPUT" and diffusion == 0:
        fail(f"output {name} has no driver with diffusion area")
    lines = []
    if gate > 0:
        lines.append(f"ANTENNAGATEAREA {gate:.6f} ;")
    if diffusion > 0:
        lines.append(f"ANTENNADIFFAREA {diffusion:.6f} ;")
    for layer in layers:
        if metal[layer] > 0:
            lines.append(f"ANTENNAPARTIALMETALAREA {metal[layer]:.6f} LAYER {layer} ;")
        if cut[layer] > 0:
            lines.append(f"ANTENNAPARTIALCUTAREA {cut[layer]:.6f} LAYER {layer} ;")
    statements[name] = (direction, lines)

# ABSTRACT
# The statements go after the pin's DIRECTION and USE lines, ahead of its first PORT.
abstract = f"{build}/handoff/heuchera_dpd.lef"
with open(abstract) as file:
    text = file.read()
written = set()


def insert(match):
    name = match.group(1)
    if name not in statements:
        return match.group(0)
    written.add(name)
    return match.group(0) + "".join(f"    {line}\n" for line in statements[name][1])


text = re.sub(r"^  PIN (\S+)\n(?:    (?!PORT)[^\n]*\n)*", insert, text, flags=re.M)
missing = sorted(set(statements) - written)
if missing:
    fail(f"{len(missing)} signal ports have no pin in {abstract}: {missing[:5]}")
with open(f"{abstract}.part", "w") as file:
    file.write(text)
os.replace(f"{abstract}.part", abstract)

inputs = sum(1 for direction, lines in statements.values() if direction == "INPUT")
outputs = sum(1 for direction, lines in statements.values() if direction == "OUTPUT")
utl.report(f"handoff: antenna areas on {len(written)} signal pins ({inputs} inputs with gate area, "
           f"{outputs} outputs with diffusion area)")
