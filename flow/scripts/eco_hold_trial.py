# Lane route with some wires taken off, for the held trunk trial

import os

import odb

env = os.environ
count = int(env["ECO_TRIAL_NETS"])
db = odb.dbDatabase.create()
odb.read_db(db, env["ECO_TRIAL_INPUT"])
block = db.getChip().getBlock()

# Take the wires off an even spread of routed signal nets, none of the tree's
nets = sorted((net for net in block.getNets()
               if not net.isSpecial() and net.getWire() is not None and net.getSigType() != "CLOCK"
               and net.getNonDefaultRule() is None and net.getITermCount() + net.getBTermCount() > 1),
              key=lambda net: net.getName())
chosen = nets[::max(1, len(nets) // count)][:count]
for net in chosen:
    odb.dbWire.destroy(net.getWire())
held = [net.getName() for net in block.getNets() if net.getNonDefaultRule() is not None]
print(f"eco_hold_trial: {len(chosen)} of {len(nets)} signal nets without wires, {len(held)} nets to hold: {' '.join(held)}")
odb.write_db(db, env["ECO_TRIAL_OUTPUT"])
