# Level figures

import argparse
import hashlib
import json
import os
import re
import sys

import odb

SLVT_MAX_PCT = 28.0
START_UTILIZATION_PCT = 58.0
START_TOLERANCE_PCT = 1.0
CHANNEL_MAX_UM = 12.0
IR_MAX_PCT = 3.0
LANE = "txeq_lane"
SRAMS = ("fakeram7_64x256", "fakeram_256x128")
PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))

results = []


class Unreadable(Exception):
    pass


def report(figure, measured, limit, passed, detail=""):
    status = "info" if passed is None else "PASS" if passed else "FAIL"
    results.append({"figure": figure, "measured": measured, "limit": limit, "status": status, "detail": detail})
    print(f"{figure:<30} {measured:<40} {limit:<22} {status}", flush=True)
    if passed is False and detail:
        print(f"  FAIL {figure}: {detail}", flush=True)


# Run one group, so that an input it cannot read fails that group alone
def run(figure, measure, *args):
    try:
        measure(*args)
    except Unreadable as error:
        report(figure, "not measured", "-", False, f"cannot read, {error}")
    except Exception as error:  # noqa: BLE001
        report(figure, "not measured", "-", False, f"cannot read, {type(error).__name__}: {error}")


## Inputs

databases = {}


def load(path):
    if path in databases:
        return databases[path]
    if not path or not os.path.isfile(path):
        raise Unreadable(f"database {path} is missing")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # noqa: BLE001
        raise Unreadable(f"database {path} cannot be read: {error}") from None
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Unreadable(f"database {path} holds no block")
    databases[path] = db.getChip().getBlock()
    return databases[path]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Read a sign-off report, and refuse one made on another database than the one measured here
def read_report(path, level, database):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError, TypeError) as error:
        raise Unreadable(f"{path}: {error}") from None
    if data.get("name") != level:
        raise Unreadable(f"{path} is the run of {data.get('name')!r}, not {level}")
    recorded = data.get("inputs", {}).get(os.path.relpath(database)) if database else None
    if recorded and os.path.isfile(database) and recorded != sha256(database):
        raise Unreadable(f"{path} was made on another {database}")
    return data


## SLVT share

def is_standard(inst):
    return not inst.getMaster().isBlock()


def is_physical(inst):
    return inst.getMaster().getType() in PHYSICAL


def flavours(block):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    for inst in block.getInsts():
        if not is_standard(inst) or is_physical(inst):
            continue
        name = inst.getMaster().getName()
        flavour = next((flavour for suffix, flavour in FLAVOURS if name.endswith(suffix)), None)
        if flavour is None:
            raise Unreadable(f"{name} has no known threshold flavour")
        counts[flavour] += 1
    if not sum(counts.values()):
        raise Unreadable(f"{block.getName()} has no standard cell")
    return counts


def share(counts):
    return 100.0 * counts["SLVT"] / sum(counts.values())


def measure_slvt(args, figures):
    lane = flavours(load(args.lane_odb))
    figures["slvt_lane"] = {"counts": lane, "pct": share(lane)}
    report("slvt txeq_lane", f"{share(lane):.2f} % of {sum(lane.values())}", f"at most {SLVT_MAX_PCT:g} %",
           share(lane) <= SLVT_MAX_PCT, f"{lane['SLVT']} SLVT cells of {sum(lane.values())}")

    top_block = load(args.top_odb)
    top = flavours(top_block)
    figures["slvt_top"] = {"counts": top, "pct": share(top)}
    report("slvt txeq", f"{share(top):.2f} % of {sum(top.values())}", f"at most {SLVT_MAX_PCT:g} %",
           share(top) <= SLVT_MAX_PCT, f"{top['SLVT']} SLVT cells of {sum(top.values())}")

    # Count every lane copy that the top places
    copies = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == LANE)
    if not copies:
        raise Unreadable(f"{args.top_odb} places no {LANE}")
    block = {flavour: copies * lane[flavour] + top[flavour] for flavour in lane}
    figures["slvt_block"] = {"lane_copies": copies, "counts": block, "pct": share(block)}
    report("slvt block", f"{share(block):.2f} % of {sum(block.values())}", f"at most {SLVT_MAX_PCT:g} %",
           share(block) <= SLVT_MAX_PCT, f"{block['SLVT']} SLVT cells of {sum(block.values())}, {copies} lanes and the top")


## Lane utilization

def utilization(path):
    block = load(path)
    core = block.getCoreArea()
    if core.area() == 0:
        raise Unreadable(f"{path} has no core area")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if is_standard(inst) and not is_physical(inst))
    if not area:
        raise Unreadable(f"{path} has no standard cell")
    return 100.0 * area / core.area()


def measure_utilization(args, figures):
    start = utilization(args.lane_start_odb)
    figures["utilization_start_pct"] = start
    report("utilization lane start", f"{start:.2f} % after scan swap",
           f"{START_UTILIZATION_PCT:g} +- {START_TOLERANCE_PCT:g} %", abs(start - START_UTILIZATION_PCT) <= START_TOLERANCE_PCT,
           f"{start:.2f} % in {args.lane_start_odb}")
    final = utilization(args.lane_odb)
    figures["utilization_final_pct"] = final
    report("utilization lane final", f"{final:.2f} % routed", "-", None)


## Channels of the top

def kind(inst):
    master = inst.getMaster().getName()
    if master == LANE:
        return "lane"
    if master in SRAMS:
        return "SRAM"
    raise Unreadable(f"{inst.getName()} is a {master}, neither a lane nor an SRAM")


def overlaps(box, region):
    return box.xMin() < region[2] and region[0] < box.xMax() and box.yMin() < region[3] and region[1] < box.yMax()


# List the gap between every two macros that face each other with nothing between them
def facing_gaps(macros):
    gaps = []
    for first in macros:
        for second in macros:
            a, b = first.getBBox(), second.getBBox()
            low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
            left, right = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
            if b.xMin() >= a.xMax() and high > low:
                region, width = (a.xMax(), low, b.xMin(), high), b.xMin() - a.xMax()
            elif b.yMin() >= a.yMax() and right > left:
                region, width = (left, a.yMax(), right, b.yMin()), b.yMin() - a.yMax()
            else:
                continue
            others = [inst for inst in macros if inst not in (first, second)]
            if any(overlaps(inst.getBBox(), region) for inst in others):
                continue
            gaps.append((first, second, region, width))
    return gaps


# A gap of more than 12 um counts as a logic region when logic cells are placed in it, and fails when empty.
def measure_channels(args, figures):
    block = load(args.top_odb)
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not any(inst.getMaster().getName() == LANE for inst in macros):
        raise Unreadable(f"{args.top_odb} places no {LANE}")
    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    if unplaced:
        raise Unreadable(f"{unplaced[0]} is not placed")
    logic = [inst for inst in block.getInsts() if is_standard(inst) and not is_physical(inst)]

    channels = []
    for first, second, region, width in facing_gaps(macros):
        width /= dbu
        inside = sum(1 for inst in logic
                     if region[0] <= (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 <= region[2]
                     and region[1] <= (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 <= region[3])
        channels.append({"between": [first.getName(), second.getName()],
                         "kinds": "-".join(sorted((kind(first), kind(second)))),
                         "width_um": round(width, 4), "logic_cells": inside,
                         "role": "channel" if width <= CHANNEL_MAX_UM else "logic region" if inside else "empty"})
    if not channels:
        raise Unreadable(f"no two macros of {args.top_odb} face each other")
    figures["channels"] = channels

    # Summarize by the kinds of macro on either side
    for kinds in sorted({channel["kinds"] for channel in channels}):
        group = [channel for channel in channels if channel["kinds"] == kinds]
        narrow = [channel["width_um"] for channel in group if channel["role"] == "channel"]
        regions = [channel for channel in group if channel["role"] == "logic region"]
        empty = [channel for channel in group if channel["role"] == "empty"]
        measured = f"{len(narrow)} from {min(narrow):.2f} to {max(narrow):.2f} um" if narrow else "no channel"
        if regions:
            measured += f", {len(regions)} logic region{'s' if len(regions) > 1 else ''}"
        report(f"channels {kinds}", measured, f"at most {CHANNEL_MAX_UM:g} um", not empty,
               "; ".join(f"{channel['width_um']:.3f} um between {channel['between'][0]} and {channel['between'][1]} "
                         f"holds no logic" for channel in empty))
        for region in regions:
            print(f"  logic region of {region['width_um']:.2f} um between {region['between'][0]} and "
                  f"{region['between'][1]}, {region['logic_cells']} cells", flush=True)


## Static IR drop of both levels

def drops(data, path):
    check = data.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        if item.get("status") == "error":
            raise Unreadable(f"{path}: {item['name']} was not measured: {item.get('text', '')}")
        match = re.match(r"([\d.eE+-]+) % \(at most ([\d.eE+-]+)\)", item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: unparsed ir item {item['name']}: {item.get('text', '')[:80]}")
        found[item["name"][len("drop/"):]] = (float(match.group(1)), float(match.group(2)))
    if not found:
        raise Unreadable(f"{path}: the ir check gives no drop of any rail")
    return found


def measure_ir(args, figures):
    lane = drops(read_report(args.lane_report, LANE, args.lane_odb), args.lane_report)
    top = drops(read_report(args.top_report, args.top_name, args.top_odb), args.top_report)
    if lane.keys() != top.keys():
        raise Unreadable(f"the lane's rails {', '.join(sorted(lane))} differ from the top's {', '.join(sorted(top))}")
    figures["ir_drop"] = {}
    for rail in sorted(lane):
        total = lane[rail][0] + top[rail][0]
        figures["ir_drop"][rail] = {"lane_pct": lane[rail][0], "top_pct": top[rail][0], "total_pct": total}
        report(f"ir drop {rail}", f"{total:.3f} % ({lane[rail][0]:.3f} + {top[rail][0]:.3f})",
               f"at most {IR_MAX_PCT:g} % ({lane[rail][1]:g} + {top[rail][1]:g})", total <= IR_MAX_PCT,
               f"{total:.3f} % over {IR_MAX_PCT:g} %, lane {lane[rail][0]:.3f} % and top {top[rail][0]:.3f} %")


def main():
    parser = argparse.ArgumentParser(description="SLVT share, lane utilization, channels and IR drop over both levels")
    parser.add_argument("--lane-report", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--lane-odb", required=True, help="the lane's final database")
    parser.add_argument("--lane-start-odb", required=True, help="the lane's database after scan swap")
    parser.add_argument("--top-odb", required=True, help="the top's final database")
    parser.add_argument("--top-name", default="txeq", help="name of the top's sign-off configuration (txeq_eco for release 1.1)")
    parser.add_argument("--out", required=True, help="folder for level_figures.json")
    args = parser.parse_args()

    print(f"level_figures: {args.lane_odb}, {args.top_odb}, {args.lane_report}, {args.top_report}", flush=True)
    print(f"{'figure':<30} {'measured':<40} {'limit':<22} result", flush=True)
    figures = {}
    run("slvt", measure_slvt, args, figures)
    run("utilization", measure_utilization, args, figures)
    run("channels", measure_channels, args, figures)
    run("ir drop", measure_ir, args, figures)

    failed = sum(1 for result in results if result["status"] == "FAIL")
    passed = sum(1 for result in results if result["status"] == "PASS")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "level_figures.json"), "w") as handle:
        json.dump({"inputs": vars(args), "figures": figures, "results": results}, handle, indent=1)
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not passed else 0)


main()
