#!/usr/bin/env python3
# Pin order of a final database

import argparse
import os
import re
import sys
from collections import OrderedDict

import odb

EDGES = ["west", "north", "east", "south"]
ALONG = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}


def bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_pins(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"pin_order: {path} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            sys.exit(f"pin_order: {bterm.getName()} has no pin shape in {path}")
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2

        # Take the edge that the shape touches
        gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 0:
            sys.exit(f"pin_order: {bterm.getName()} is {gaps[edge] / dbu:.3f} um inside the {edge} edge")
        pins.append({"pin": bterm.getName(), "direction": bterm.getIoType().lower(), "edge": edge,
                     "layer": box.getTechLayer().getName(), "x": x / dbu, "y": y / dbu})
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["y"] if pin["edge"] in ("west", "east") else pin["x"]))
    return block.getName(), pins


def position(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def buses(pins):
    groups = OrderedDict()
    for pin in pins:
        groups.setdefault(bit(pin["pin"])[0], []).append(pin)
    rows = []
    for name, members in groups.items():
        edges = sorted({pin["edge"] for pin in members})
        layers = sorted({pin["layer"] for pin in members})
        first, last = members[0], members[-1]
        indices = [bit(pin["pin"])[1] for pin in members]
        if indices[0] is None:
            order = "single pin"
        elif indices == sorted(indices):
            order = f"bit {indices[0]} first"
        elif indices == sorted(indices, reverse=True):
            order = f"bit {indices[0]} first, descending"
        else:
            order = "bits " + ", ".join(str(index) for index in indices[:4]) + ", ..."
        steps = sorted(round(position(b) - position(a), 3) for a, b in zip(members, members[1:]))
        if not steps:
            pitch = "-"
        elif steps[0] == steps[-1]:
            pitch = f"{steps[0]:.3f}"
        else:
            pitch = f"{steps[0]:.3f} to {steps[-1]:.3f}"
        rows.append({"bus": name, "pins": len(members), "edge": " and ".join(edges),
                     "along": ALONG[edges[0]] if len(edges) == 1 else "-", "order": order,
                     "layer": " ".join(layers), "pitch": pitch,
                     "first": f"{first['pin']} at {position(first):.3f}",
                     "last": f"{last['pin']} at {position(last):.3f}"})
    return rows


def rst_table(design, rows, pins):
    lines = [f".. list-table:: Buses of {design} (positions and pitch in um along the edge)",
             "   :header-rows: 1", "",
             "   * - Bus", "     - Pins", "     - Edge", "     - Order", "     - Layer", "     - Pitch",
             "     - First pin", "     - Last pin"]
    for row in rows:
        if row["pins"] == 1 and bit(row["bus"])[1] is None and row["order"] == "single pin":
            continue
        first, first_at = row["first"].split(" at ")
        last, last_at = row["last"].split(" at ")
        cells = [f"``{row['bus']}``", str(row["pins"]), row["edge"], f"{row['along']}, {row['order']}",
                 row["layer"], row["pitch"], f"``{first}`` at {first_at}", f"``{last}`` at {last_at}"]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]

    # List the single pins apart, in order along each edge
    lines += ["", f".. list-table:: Single pins of {design} (position in um along the edge)",
              "   :header-rows: 1", "",
              "   * - Pin", "     - Edge", "     - Layer", "     - Position"]
    for pin in pins:
        if bit(pin["pin"])[1] is None:
            lines += [f"   * - ``{pin['pin']}``", f"     - {pin['edge']}", f"     - {pin['layer']}",
                      f"     - {position(pin):.3f}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Per-pin order file and per-bus table of a final database")
    parser.add_argument("odb", help="final database of the level")
    parser.add_argument("--out", help="per-pin file to write")
    parser.add_argument("--table", action="store_true", help="print the per-bus table in RST")
    parser.add_argument("--doc", help="document whose generated pin table of this design to replace")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"pin_order: {args.odb} is missing")
    design, pins = read_pins(args.odb)
    if not pins:
        sys.exit(f"pin_order: {args.odb} has no signal pins")
    print(f"pin_order: {design}: {len(pins)} pins read from {args.odb}", file=sys.stderr)

    # Write the per-pin file
    if args.out:
        lines = [f"# {design} pin order, generated by scripts/pin_order.py from {args.odb}; do not edit",
                 "# Each edge runs south to north (west, east) or west to east (north, south); positions in um",
                 "edge\tlayer\tx_um\ty_um\tdirection\tpin"]
        for pin in pins:
            lines.append(f"{pin['edge']}\t{pin['layer']}\t{pin['x']:.3f}\t{pin['y']:.3f}\t{pin['direction']}\t{pin['pin']}")
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"pin_order: wrote {args.out}", file=sys.stderr)

    if args.table:
        sys.stdout.write(rst_table(design, buses(pins), pins))

    # Replace the design's generated table in a document
    if args.doc:
        begin = f".. Pin tables of {design}, generated by scripts/pin_order.py"
        end = f".. End of the pin tables of {design}."
        with open(args.doc) as handle:
            document = handle.read()
        start, stop = document.find(begin), document.find(end)
        if start < 0 or stop < start:
            sys.exit(f"pin_order: {args.doc} has no part between '{begin}' and '{end}'")
        text = f"{begin} from {args.odb}; do not edit them by hand.\n\n{rst_table(design, buses(pins), pins)}\n"
        with open(args.doc, "w") as handle:
            handle.write(document[:start] + text + document[stop:])
        print(f"pin_order: wrote the pin tables of {design} into {args.doc}", file=sys.stderr)


main()
