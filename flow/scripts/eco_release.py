# Release of the clock trunk that the ECO route held

import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route_shapes import digest, wire_shapes  # noqa: E402

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["ECO_RELEASE_INPUT"])
block = design.getBlock()
tech_db = block.getDb().getTech()
with open(env["ECO_ROUTE_HELD"]) as handle:
    record = json.load(handle)


def fail(message):
    sys.exit(f"eco_release: {message}")


# Give each held net its guides back, take its special wires off, attach a detached wire and check it
for entry in record["held"]:
    net = block.findNet(entry["net"])
    if net is None or not net.isSpecial():
        fail(f"trunk net {entry['net']} is missing or not held")
    for special in list(net.getSWires()):
        odb.dbSWire.destroy(special)
    net.clearSpecial()
    if "wire" in entry:
        if net.getWire() is not None:
            fail(f"trunk net {entry['net']} was given a wire during the route")
        odb.dbWire.getWire(block, entry["wire"]).attach(net)
    for layer, via_layer, box, congested, jumper, connected in entry["guides"]:
        via = tech_db.findLayer(via_layer) if via_layer else None
        guide = odb.dbGuide.create(net, tech_db.findLayer(layer), via, odb.Rect(*box), congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(connected)
    if digest(wire_shapes(net)) != entry["digest"]:
        fail(f"the wire of trunk net {entry['net']} changed during the route")
print(f"eco_release: {len(record['held'])} trunk nets released with their wires unchanged"
      f"{'' if record['routed'] else ', nothing was routed'}")
design.writeDb(env["ECO_RELEASE_OUTPUT"])
