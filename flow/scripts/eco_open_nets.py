# Count the nets that an ECO stage left without wires

import os

import odb

env = os.environ
db = odb.dbDatabase.create()
odb.read_db(db, env["ECO_ROUTE_INPUT"])
block = db.getChip().getBlock()
open_nets = [net.getName() for net in block.getNets()
             if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
print(f"eco_open_nets: {len(open_nets)} nets without wires in {env['ECO_ROUTE_INPUT']}")
with open(env["ECO_OPEN_NETS"], "w") as handle:
    handle.write(f"{len(open_nets)}\n")
