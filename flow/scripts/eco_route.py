# Release 1.1 ECO route, the clock trunk held

import hashlib
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
input_odb = env["ECO_ROUTE_INPUT"]
output_odb = env["ECO_ROUTE_OUTPUT"]
report = env["ECO_ROUTE_REPORT"]
iterations = env["ECO_ROUTE_ITERATIONS"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {env['THREADS']}")
design.readDb(input_odb)
block = design.getBlock()


def fail(message):
    sys.exit(f"eco_route: {message}")


def wire_shapes(net):
    """Every shape of a net's wire, with its layer or via and its box."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, tuple(shape.getViaXY()), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            else:
                shapes.append(("wire", shape.getTechLayer(), None, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def digest(shapes):
    text = "\n".join(f"{kind} {item.getName()} {point} {box}" for kind, item, point, box in shapes)
    return hashlib.sha256(text.encode()).hexdigest()


# Hold the clock trunk as special wires
# The router reads a kept wire back at each layer's default width, since it skips the per-path rule that
# gives the trunk three widths on M6 and M7. The trunk's wide segments then leave its own vias sticking
# out, and the router flags and reroutes the trunk. As special wires, its exact shapes are fixed
# obstacles that the router neither checks against each other nor routes again. Their guides are set
# aside meanwhile, since the router would otherwise look for the pins of a special net in them.
held = []
for net in block.getNets():
    if net.getNonDefaultRule() is None:
        continue
    if net.isSpecial() or net.getWire() is None:
        fail(f"trunk net {net.getName()} is special or has no wire")
    shapes = wire_shapes(net)
    special = odb.dbSWire.create(net, "ROUTED")
    for kind, item, point, box in shapes:
        if kind == "via":
            odb.dbSBox.create(special, item, point[0], point[1], "NONE")
        else:
            odb.dbSBox.create(special, item, *box, "NONE")
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isJumper(),
               guide.isConnectedToTerm()) for guide in net.getGuides()]
    net.clearGuides()
    net.setSpecial()
    held.append((net, special, digest(shapes), len(shapes), guides))
print(f"eco_route: {len(held)} trunk nets held, {sum(entry[3] for entry in held)} shapes")

# Find the nets without wires
open_nets = [net.getName() for net in block.getNets()
             if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
print(f"eco_route: {len(open_nets)} nets to route")

# Route them on the route stage's layers, keeping every other wire
bottom = env["MIN_ROUTING_LAYER"]
top = env["MAX_ROUTING_LAYER"]
design.evalTclString(f"set_routing_layers -signal {bottom}-{top} -clock {env['MIN_CLK_ROUTING_LAYER']}-{top}")
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter {iterations}")

# Give the trunk its own wires back and check that they did not change
for net, special, before, count, guides in held:
    odb.dbSWire.destroy(special)
    net.clearSpecial()
    for layer, via_layer, box, congested, jumper, connected in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(connected)
    after = digest(wire_shapes(net))
    if after != before:
        fail(f"the wire of trunk net {net.getName()} changed during the route")
print(f"eco_route: {len(held)} trunk nets released with their wires unchanged")

# Count the router's violations
if not os.path.exists(report):
    fail("the router wrote no violation report")
with open(report) as handle:
    text = handle.read()
violations = len(re.findall(r"^\s*violation type:", text, re.M))
named = sorted(set(re.findall(r"net:(\S+)", text)))
print(f"eco_route: {violations} router violations left, on {len(named)} nets")
for line in re.findall(r"^\s*violation type:.*$", text, re.M)[:20]:
    print(f"eco_route: {line.strip()}")
if violations:
    fail(f"violations left, see {report}")
design.evalTclString("check_antennas")
design.writeDb(output_odb)
