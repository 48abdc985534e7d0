# Release 1.1 ECO route, the clock trunk held

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route_shapes import digest, wire_shapes  # noqa: E402

env = os.environ
input_odb = env["ECO_ROUTE_INPUT"]
output_odb = env["ECO_ROUTE_OUTPUT"]
held_file = env["ECO_ROUTE_HELD"]
report = env["ECO_ROUTE_REPORT"]
iterations = env["ECO_ROUTE_ITERATIONS"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {env['THREADS']}")
design.readDb(input_odb)
block = design.getBlock()


def fail(message):
    sys.exit(f"eco_route: {message}")


# Hold the clock trunk as special wires
# The router reads a kept wire back at each layer's default width, since it skips the per-path rule that
# gives the trunk three widths on M6 and M7. The trunk's wide segments then leave its own vias sticking
# out, and the router flags and reroutes the trunk. As special wires, its exact shapes are fixed
# obstacles that the router neither checks against each other nor routes again. Their guides are set
# aside meanwhile, since the router would otherwise look for the pins of a special net in them.
held = []
hold_trunk = env.get("ECO_HOLD_TRUNK", "1") == "1"
for net in block.getNets():
    if net.getNonDefaultRule() is None or not hold_trunk:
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
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        via_layer = guide.getViaLayer()
        guides.append([guide.getLayer().getName(), via_layer.getName() if via_layer else None,
                       [box.xMin(), box.yMin(), box.xMax(), box.yMax()], guide.isCongested(), guide.isJumper(),
                       guide.isConnectedToTerm()])
    net.clearGuides()
    net.setSpecial()
    held.append({"net": net.getName(), "digest": digest(shapes), "shapes": len(shapes), "guides": guides})
print(f"eco_route: {len(held)} trunk nets held, {sum(entry['shapes'] for entry in held)} shapes")

# Route the trunk again instead, as release 1.0's ECO does: every net with a non-default rule and the nets
# into the cells that drive one (the root mux)
if not hold_trunk:
    rerouted = set()
    for net in block.getNets():
        if net.getNonDefaultRule() is None:
            continue
        rerouted.add(net)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                for pin in iterm.getInst().getITerms():
                    if pin.getNet() is not None and not pin.getNet().isSpecial():
                        rerouted.add(pin.getNet())
    for net in rerouted:
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    print(f"eco_route: trunk routed again, {len(rerouted)} wires destroyed")

# Find the nets without wires
open_nets = [net.getName() for net in block.getNets()
             if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
print(f"eco_route: {len(open_nets)} nets to route")

# Pass the database through when every net has its wires
# The trunk's release session still runs, and finds it held.
if not open_nets:
    with open(held_file, "w") as handle:
        json.dump({"held": held, "routed": False}, handle)
    design.writeDb(output_odb)
    sys.exit(0)

# Route them on the route stage's layers, keeping every other wire
bottom = env["MIN_ROUTING_LAYER"]
top = env["MAX_ROUTING_LAYER"]
design.evalTclString(f"set_routing_layers -signal {bottom}-{top} -clock {env['MIN_CLK_ROUTING_LAYER']}-{top}")
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter {iterations}")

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
    # Leave the next round a database without the wires of the nets that the router names
    trunk = {entry["net"] for entry in held}
    destroyed = 0
    for name in named:
        net = block.findNet(name)
        if net is not None and net.getName() not in trunk and not net.isSpecial() and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            destroyed += 1
    with open(held_file, "w") as handle:
        json.dump({"held": held, "routed": True}, handle)
    design.writeDb(env["ECO_ROUTE_RETRY"])
    fail(f"violations left, see {report}; {destroyed} named nets left without wires for the next round")
design.evalTclString("check_antennas")

# Write the database with the trunk still held
# Releasing the trunk in this session corrupts the heap once the router has run, so a session of its own
# gives the trunk its wires back (eco_release.py).
with open(held_file, "w") as handle:
    json.dump({"held": held, "routed": True}, handle)
design.writeDb(output_odb)
