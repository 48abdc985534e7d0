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
hold = env.get("ECO_HOLD_TRUNK", "1")
previous = {}
if hold == "2" and os.path.exists(held_file):
    with open(held_file) as handle:
        previous = {entry["net"]: entry for entry in json.load(handle)["held"]}
for net in block.getNets():
    if net.getNonDefaultRule() is None or hold == "0":
        continue

    # Keep the nets that the round before held
    if hold == "2" and net.isSpecial() and net.getWire() is None and net.getName() in previous:
        held.append(previous[net.getName()])
        continue

    if net.isSpecial() or net.getWire() is None:
        fail(f"trunk net {net.getName()} is special or has no wire")
    shapes = wire_shapes(net)
    entry = {"net": net.getName(), "digest": digest(shapes), "shapes": len(shapes)}

    # Copy the shapes as special wires
    # The router extends a special wire of shape NONE by half its width at both ends, and takes one of
    # any other shape as it is: held so (2), the trunk keeps its true outline.
    shape_type = "COREWIRE" if hold == "2" else "NONE"
    special = odb.dbSWire.create(net, "ROUTED")
    for kind, item, point, box in shapes:
        if kind == "via":
            odb.dbSBox.create(special, item, point[0], point[1], shape_type)
        else:
            odb.dbSBox.create(special, item, *box, shape_type)

    # Set the guides aside
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        via_layer = guide.getViaLayer()
        guides.append([guide.getLayer().getName(), via_layer.getName() if via_layer else None,
                       [box.xMin(), box.yMin(), box.xMax(), box.yMax()], guide.isCongested(), guide.isJumper(),
                       guide.isConnectedToTerm()])
    net.clearGuides()
    entry["guides"] = guides

    # Take the net's own wire and its pins' access points off, when held so (2)
    # The router's writer destroys the wire of every net that is not FIXED, special or not, so the wire is
    # detached for the route, kept in the database by its id, and attached again by the release. Pin access
    # skips the pins of a special net, which then keep the access points that the router read from the
    # database and freed; the router writes through them as it leaves, and the process aborts.
    if hold == "2":
        wire = net.getWire()
        wire.detach()
        entry["wire"] = wire.getId()
        for iterm in net.getITerms():
            iterm.clearPrefAccessPoints()
    net.setSpecial()
    held.append(entry)
print(f"eco_route: {len(held)} trunk nets held, {sum(entry['shapes'] for entry in held)} shapes")

# Route the trunk again instead, as release 1.0's ECO does: every net with a non-default rule and the nets
# into the cells that drive one (the root mux)
if hold == "0":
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
