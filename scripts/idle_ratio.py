#!/usr/bin/env python3
# Idle power ratio

import argparse
import json
import math
import os
import re
import sys

IDLE_MAX_PCT = 15.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACROS = {"fakeram7_64x256", "fakeram_256x128", "txeq_lane"}
LANE = "txeq_lane"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unreadable(Exception):
    pass


def percent(part, whole):
    return 100.0 * part / whole if whole > 0 else float("nan")


# Take a figure, stored bare or with its value
def value_of(figure):
    return figure.get("value") if isinstance(figure, dict) else figure


def read_report(folder, level, run):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None
    if report.get("name") != level:
        raise Unreadable(f"{path} is the run of {report.get('name')!r}, not {level}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Unreadable(f"{path} has no power check")
    if power.get("status") != "pass":
        raise Unreadable(f"{path}: the power check did not pass ({power.get('status')})")

    # Name the bench run that the power was measured on
    total = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    found = re.match(r"([\d.eE+-]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not found:
        raise Unreadable(f"{path}: unparsed power item 'total': {total[0] if total else 'missing'}")
    if found.group(2) != run:
        raise Unreadable(f"{path} measured the run {found.group(2)}, not {run}")

    # Take the window that the activity was counted in
    window = [re.match(r"activity is counted from ([\d.eE+-]+) to ([\d.eE+-]+) ns", note) for note in power.get("notes", [])]
    window = [match for match in window if match]
    if not window:
        raise Unreadable(f"{path}: the power of {run} is over the whole run, with no measured window")
    figures = power.get("figures", {})
    parts = [value_of(figures.get(f"{part}_power_mw")) for part in ("internal", "switching", "leakage")]
    if not all(isinstance(value, (int, float)) for value in parts):
        raise Unreadable(f"{path}: the power check gives no internal, switching and leakage figures")
    return {
        "report": path,
        "run": run,
        "mode": found.group(3),
        "corner": found.group(4),
        "window_ns": [float(window[0].group(1)), float(window[0].group(2))],
        "cells_mw": sum(parts),
        "power_mw": value_of(figures.get("power_mw")),
        "bench": report.get("figures", {}),
        "databases": {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")},
    }


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    if not lines or lines[0].split("\t") != HEADER:
        raise Unreadable(f"{path}: the header is not {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            watts = float(fields[5])
        except ValueError:
            raise Unreadable(f"{path} line {number} is unparsed: {line[:80]}") from None
        if not math.isfinite(watts):
            raise Unreadable(f"{path} line {number} has no power: {line[:80]}")
        rows.append((fields[0], fields[1], watts))
    if not rows:
        raise Unreadable(f"{path} lists no instance")
    return path, rows


# Split a run's power into standard cells and macros
def measure(folder, level, run):
    measured = read_report(folder, level, run)
    path, rows = read_instances(folder)
    standard = 0.0
    macros = {}
    for name, cell, watts in rows:
        if STANDARD_CELL.search(cell):
            standard += watts
        elif cell in MACROS:
            macros[cell] = macros.get(cell, 0) + 1
        else:
            raise Unreadable(f"{path}: {name} is a {cell}, neither a standard cell nor a known macro")

    # Check that the table is the one that the report summed
    listed = 1e3 * sum(watts for _, _, watts in rows)
    if abs(listed - measured["cells_mw"]) > 1e-3 * max(listed, measured["cells_mw"]) + 1e-6:
        raise Unreadable(f"{path} sums to {listed:.4g} mW, and its report to {measured['cells_mw']:.4g} mW")
    if level == LANE and macros:
        raise Unreadable(f"{path}: the lane holds macros {', '.join(sorted(macros))}")
    return measured | {"instances": path, "standard_mw": 1e3 * standard, "macros": macros}


# Hold both runs to one database, and each window to the one that the bench printed in the level's whole run
def check_runs(runs):
    # A whole run also lists the start database of a [frozen] table, which a power-only run doesn't read,
    # so the databases that both runs read must exist and agree
    databases = [runs[name].pop("databases") for name in ("workload", "idle")]
    shared = sorted(set(databases[0]) & set(databases[1]))
    if not shared or any(databases[0][name] != databases[1][name] for name in shared):
        raise Unreadable(f"{runs['idle']['report']} was not made on the database of {runs['workload']['report']}")
    printed = runs["workload"].pop("bench")
    runs["idle"].pop("bench")
    for name, run in runs.items():
        wanted = [value_of(printed.get(f"bench_{name}_{end}_ns")) for end in ("start", "end")]
        if None in wanted:
            raise Unreadable(f"{runs['workload']['report']} has no bench figures bench_{name}_start_ns and _end_ns")
        if any(abs(have - want) > 1 for have, want in zip(run["window_ns"], wanted)):
            raise Unreadable(f"{run['report']} counts power from {run['window_ns'][0]:g} to {run['window_ns'][1]:g} ns, "
                             f"and the bench's {name} window is {wanted[0]:g} to {wanted[1]:g} ns")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload")
    parser.add_argument("--lane-workload", required=True, help="signoff output folder of the lane's workload run")
    parser.add_argument("--lane-idle", required=True, help="signoff output folder of the lane's idle run")
    parser.add_argument("--top-workload", help="signoff output folder of the top's workload run")
    parser.add_argument("--top-idle", help="signoff output folder of the top's idle run")
    parser.add_argument("--lane-only", action="store_true", help="judge the lane alone, with no top")
    parser.add_argument("--top-name", default="txeq", help="name of the top's sign-off configuration (txeq_eco for release 1.1)")
    parser.add_argument("--out", required=True, help="folder for idle_ratio.json")
    args = parser.parse_args()
    print("idle_ratio: standard-cell power of test=idle against test=workload, SRAMs left out", flush=True)

    levels = [("lane", LANE, args.lane_workload, args.lane_idle)]
    if not args.lane_only:
        levels.append(("top", args.top_name, args.top_workload, args.top_idle))
    measured = {}
    try:
        for key, level, workload, idle in levels:
            if not workload or not idle:
                raise Unreadable(f"the {key}'s workload and idle runs are both needed (or --lane-only)")
            measured[key] = {"workload": measure(workload, level, "test=workload"), "idle": measure(idle, level, "test=idle")}
            for run in measured[key].values():
                print(f"  {level:<10} {run['run']:<14} {run['standard_mw']:9.4f} mW standard cells, "
                      f"window {run['window_ns'][0]:g} to {run['window_ns'][1]:g} ns, corner {run['corner']}, "
                      f"from {run['report']}", flush=True)
            check_runs(measured[key])
    except Unreadable as error:
        print(f"FAIL idle ratio: cannot read, {error}", flush=True)
        sys.exit(1)

    # Count each lane copy of the top with the lane's own runs
    copies = 1
    if "top" in measured:
        counts = {run: measured["top"][run]["macros"].get(LANE, 0) for run in ("workload", "idle")}
        if counts["workload"] != counts["idle"] or not counts["workload"]:
            print(f"FAIL idle ratio: cannot read, the top's runs hold {counts['workload']} and {counts['idle']} lanes", flush=True)
            sys.exit(1)
        copies = counts["workload"]
    total = {run: copies * measured["lane"][run]["standard_mw"] for run in ("workload", "idle")}
    if "top" in measured:
        total = {run: total[run] + measured["top"][run]["standard_mw"] for run in total}
    if total["workload"] <= 0:
        print("FAIL idle ratio: cannot read, the workload draws no standard-cell power", flush=True)
        sys.exit(1)
    ratio = percent(total["idle"], total["workload"])

    # Print the table
    print(f"{'part':<22} {'copies':>6} {'workload mW':>12} {'idle mW':>10} {'idle %':>7}", flush=True)
    lane = measured["lane"]
    print(f"{'txeq_lane':<22} {copies:>6} {lane['workload']['standard_mw']:>12.4f} {lane['idle']['standard_mw']:>10.4f} "
          f"{percent(lane['idle']['standard_mw'], lane['workload']['standard_mw']):>7.2f}", flush=True)
    if "top" in measured:
        top = measured["top"]
        print(f"{'txeq, own cells':<22} {1:>6} {top['workload']['standard_mw']:>12.4f} {top['idle']['standard_mw']:>10.4f} "
              f"{percent(top['idle']['standard_mw'], top['workload']['standard_mw']):>7.2f}", flush=True)
    scope = "block" if "top" in measured else "lane alone"
    print(f"{scope:<22} {'':>6} {total['workload']:>12.4f} {total['idle']:>10.4f} {ratio:>7.2f}", flush=True)

    passed = ratio <= IDLE_MAX_PCT
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "idle_ratio.json"), "w") as handle:
        json.dump({"scope": scope, "lane_copies": copies, "workload_mw": total["workload"], "idle_mw": total["idle"],
                   "idle_ratio_pct": ratio, "limit_pct": IDLE_MAX_PCT, "pass": passed, "levels": measured}, handle, indent=1)
    if passed:
        print(f"PASS idle ratio: {ratio:.2f} % of the workload's standard-cell power, {scope} (at most {IDLE_MAX_PCT:g} %)")
        sys.exit(0)
    print(f"FAIL idle ratio: {ratio:.2f} % of the workload's standard-cell power, {scope} (at most {IDLE_MAX_PCT:g} %)")
    sys.exit(1)


main()
