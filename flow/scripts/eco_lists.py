# Cells and nets that the ECO changed, against release 1.0's routed top

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route_shapes import digest, wire_shapes  # noqa: E402

env = os.environ


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# Take each net's shapes in order of layer and place
# The router writes an unchanged wire back with its paths in another order at times, which is no reroute.
# Patch rectangles are not among the shapes, so a net whose only change is a patch is not listed.
def wires(block):
    found = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        shapes = sorted(wire_shapes(net), key=lambda shape: (shape[0], shape[1].getName(), shape[2] or (), shape[3]))
        found[net.getName()] = digest(shapes)
    return found


start = load(env["ECO_START_ODB"])
final = load(env["ECO_FINAL_ODB"])

# Compare cells by name: added, resized, moved, removed
start_cells = {inst.getName(): inst for inst in start.getInsts()}
lines = []
counts = {"cell_added": 0, "cell_resized": 0, "cell_moved": 0, "cell_removed": 0, "net_rerouted": 0}
for inst in final.getInsts():
    before = start_cells.pop(inst.getName(), None)
    if before is None:
        lines.append(f"cell_added {inst.getName()} {inst.getMaster().getName()}")
        counts["cell_added"] += 1
        continue
    if before.getMaster().getName() != inst.getMaster().getName():
        lines.append(f"cell_resized {inst.getName()} {before.getMaster().getName()} {inst.getMaster().getName()}")
        counts["cell_resized"] += 1
    if before.getLocation() != inst.getLocation() or before.getOrient() != inst.getOrient():
        lines.append(f"cell_moved {inst.getName()}")
        counts["cell_moved"] += 1
for name in start_cells:
    lines.append(f"cell_removed {name}")
    counts["cell_removed"] += 1

# Compare each net's wire shape by shape
start_wires = wires(start)
for name, shape_digest in sorted(wires(final).items()):
    if start_wires.get(name) != shape_digest:
        lines.append(f"net_rerouted {name}")
        counts["net_rerouted"] += 1

with open(env["ECO_LISTS"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
summary = ", ".join(f"{count} {kind.replace('_', ' ')}" for kind, count in counts.items())
print(f"eco_lists: {summary}")
