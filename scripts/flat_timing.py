#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import functools
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Clock tree limits in ps (Findlay-TXEQ specification, Targets)
INSERTION_PS = {
    ("clk_fast", "top"): 350,
    ("clk_fast", "sram"): 350,
    ("clk_half", "top"): 420,
    ("clk_half", "sram"): 420,
    ("clk_qtr", "top"): 420,
    ("clk_qtr", "sram"): 420,
    ("clk_fast", "lane"): 600,
}
SKEW_PS = 100
CROSSING_SKEW_PS = 80
JUDGED_CORNER = "SS"

# Crossings that must have paths in the functional mode, and those that may
CROSSINGS = [("clk_fast", "clk_half"), ("clk_half", "clk_fast"), ("clk_fast", "clk_qtr"), ("clk_qtr", "clk_fast")]
OPTIONAL_CROSSINGS = [("clk_half", "clk_qtr"), ("clk_qtr", "clk_half")]

KINDS = ["top", "sram", "lane"]
ROOT = Path(__file__).resolve().parent.parent


class Unreadable(Exception):
    pass


def log(message):
    print(f"flat_timing: {message}", flush=True)


## Inputs

def kit_liberty(corner, out):
    """The cell and SRAM Liberty of one corner, with the clock gates' falling arc mended."""
    if not os.environ.get("FLOW_HOME"):
        raise Unreadable("FLOW_HOME is not set")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        for part, date in [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")]:
            files.append(folder / f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{date}.lib.gz")
        files.append(mended_sequential(folder / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib", out))
    files += [folder / "fakeram7_64x256.lib", folder / "fakeram_256x128.lib"]
    for file in files:
        if not file.is_file():
            raise Unreadable(f"cannot read Liberty {file}")
    return files


@functools.cache
def mended_sequential(source, out):
    """A copy of the kit's sequential Liberty whose clock gates pass a rising edge when held open.

    The ICG's falling arc carries the condition ENA + !ENA * SE. With the test enable held high, that
    condition is always true, and OpenSTA then drops the gate's unconditional arc, which is the only
    one that passes a rising edge. Shift mode would see no clock at any register.
    """
    if not source.is_file():
        raise Unreadable(f"cannot read Liberty {source}")
    text = source.read_text()
    pattern = r'(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n'
    text, count = re.subn(pattern, r"\1", text)
    if not count:
        raise Unreadable(f"{source} has no clock gate arc with the condition to mend")
    copy = out / "liberty" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


def level_file(folder, *parts):
    path = Path(folder, *parts)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"cannot read {path}")
    return path


@functools.cache
def slash_divided(spef, copy):
    """The parasitics with / as the divider, as the netlist reader names them.

    A flat layout's names hold a slash, so its parasitics are written with | as the divider. The
    netlist reader keeps that slash as an escaped character of the name, and a reader set to | would
    not find it, so the copy escapes each slash and divides by slash again.
    """
    with open(spef) as source:
        head = []
        for line in source:
            head.append(line)
            if line.startswith("*DIVIDER"):
                break
        fields = head[-1].split() if head else []
        divider = fields[1] if len(fields) == 2 and fields[0] == "*DIVIDER" else None
        if divider is None:
            raise Unreadable(f"{spef} has no *DIVIDER in its header")
        if divider == "/":
            return spef
        if divider != "|":
            raise Unreadable(f"{spef} is divided by {divider}, which is not handled")

        def swap(match):
            token = match.group(0)
            if token == "/":
                return "\\/"
            if token == "|":
                return "/"
            return "|" if token == "\\|" else token

        pattern = re.compile(r"\\.|/|\|")
        copy.parent.mkdir(parents=True, exist_ok=True)
        with open(copy, "w") as target:
            target.writelines(head[:-1])
            target.write("*DIVIDER /\n")
            for line in source:
                target.write(pattern.sub(swap, line) if not line.startswith("*DIVIDER") else line)
    return copy


def lane_instances(netlist):
    names = re.findall(r"^\s*txeq_lane\s+(\S+)\s*\(", netlist.read_text(), re.M)
    return [name.lstrip("\\") for name in names]


def analysis_inputs(args, mode, corner, out):
    lane_netlist = level_file(args.lane, "layout", "final.v")
    lane_spef = slash_divided(level_file(args.lane, "parasitics", f"{corner}.spef"),
                              Path(args.out, "parasitics", f"txeq_lane_{corner}.spef"))
    if args.level == "lane":
        design, netlists, spefs = "txeq_lane", [lane_netlist], [(lane_spef, "")]
        sdc_stem = design
    else:
        top_netlist = level_file(args.top, "layout", "final.v")
        lanes = lane_instances(top_netlist)
        if len(lanes) != 8:
            raise Unreadable(f"{top_netlist} holds {len(lanes)} txeq_lane instances, expected 8")
        design = "txeq"
        sdc_stem = args.top_sdc
        netlists = [lane_netlist, top_netlist]
        top_spef = slash_divided(level_file(args.top, "parasitics", f"{corner}.spef"),
                                 Path(args.out, "parasitics", f"txeq_{corner}.spef"))
        spefs = [(top_spef, "")] + [(lane_spef, lane) for lane in lanes]
    sdc = Path(args.constraints, f"{sdc_stem}.{mode}.sdc")
    if not sdc.is_file():
        raise Unreadable(f"cannot read constraints {sdc}")
    return {
        "design": design,
        "liberty": kit_liberty(corner, out),
        "verilog": netlists,
        "spef": spefs,
        "sdc": sdc,
    }


def run_record(folder):
    """The sign-off run that wrote a level's inputs, by its verdict and the netlist's time."""
    record = {"folder": str(folder), "verdict": None, "netlist_time": None}
    report = Path(folder, "report.json")
    if report.is_file():
        try:
            record["verdict"] = json.loads(report.read_text()).get("verdict")
        except json.JSONDecodeError:
            record["verdict"] = "unreadable"
    netlist = Path(folder, "layout", "final.v")
    if netlist.is_file():
        record["netlist_time"] = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(netlist.stat().st_mtime))
    return record


## Analysis

def run_analysis(args, mode, corner):
    folder = Path(args.out, f"{mode}_{corner}")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    inputs = analysis_inputs(args, mode, corner, Path(args.out))
    environment = dict(os.environ)
    environment.update({
        "FLAT_DESIGN": inputs["design"],
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBERTY": " ".join(str(file) for file in inputs["liberty"]),
        "FLAT_VERILOG": " ".join(str(file) for file in inputs["verilog"]),
        "FLAT_SPEF": " ".join(f"{file} {{{path}}}" for file, path in inputs["spef"]),
        "FLAT_SDC": str(inputs["sdc"]),
        "FLAT_OUT": str(folder),
        "FLAT_UNANNOTATED_MAX": str(args.unannotated_max),
    })
    command = ["timeout", str(args.timeout), args.sta, "-no_init", "-no_splash", "-threads", str(args.threads),
               "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    log(f"{mode} {corner}: sta on {inputs['design']} with {args.threads} threads, log in {folder}/sta.log")
    start = time.monotonic()
    with open(folder / "sta.log", "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, cwd=ROOT)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("flat_timing:"):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    seconds = time.monotonic() - start
    if process.returncode == 124:
        raise Unreadable(f"{mode} {corner}: sta timed out after {args.timeout} s")
    text = (folder / "sta.log").read_text()
    errors = re.findall(r"^flat_timing: ERROR (.*)$", text, re.M)
    if errors:
        raise Unreadable(f"{mode} {corner}: {errors[0]}")
    if process.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise Unreadable(f"{mode} {corner}: sta exited with {process.returncode}: {tail}")
    analysis = parse_analysis(folder, mode, corner)

    # The parasitics reader only warns about a name that it cannot place
    warnings = [line for line in text.splitlines() if re.match(r"(Warning|Error)\b", line)]
    lost = [line for line in warnings if ".spef" in line]
    if lost:
        analysis["problems"].append(f"{len(lost)} parasitics lines not placed, first: {lost[0]}")
    analysis["seconds"] = round(seconds, 1)
    analysis["warnings"] = len(warnings)
    analysis["inputs"] = {
        "sdc": str(inputs["sdc"]),
        "verilog": [str(file) for file in inputs["verilog"]],
        "spef": [[str(file), path] for file, path in inputs["spef"]],
    }
    log(f"{mode} {corner}: finished in {seconds:.1f} s, {len(warnings)} warnings in the log")
    return analysis


def parse_analysis(folder, mode, corner):
    """Read the records that sta wrote. A line that is not understood makes the analysis unreadable."""
    result = folder / "result.txt"
    if not result.is_file():
        raise Unreadable(f"{mode} {corner}: sta wrote no {result}")
    analysis = {"mode": mode, "corner": corner, "slack": [], "crossing_counts": {}, "problems": [], "ports": {},
                "boundary": []}
    finished = False
    for number, line in enumerate(result.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "analysis" and len(fields) == 4:
                analysis["design"] = fields[1]
            elif fields[0] == "annotation" and len(fields) == 4:
                analysis["unannotated"], analysis["unannotated_loaded"], analysis["partially_annotated"] = map(int, fields[1:])
            elif fields[0] == "problem" and len(fields) > 1:
                analysis["problems"].append(line.split(None, 1)[1])
            elif fields[0] == "port" and len(fields) == 5:
                analysis["ports"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "clocks":
                analysis["clocks"] = fields[1:]
            elif fields[0] == "slack" and len(fields) == 7:
                check, launch, capture, kind, slack, count = fields[1:]
                analysis["slack"].append({"check": check, "launch": launch, "capture": capture, "kind": kind,
                                         "slack_ps": None if slack == "none" else float(slack),
                                         "endpoints": int(count)})
            elif fields[0] == "crossing" and len(fields) == 5:
                analysis["crossing_counts"][(fields[1], fields[2])] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "boundary" and len(fields) == 6:
                direction, check, slack, start, end = fields[1:]
                analysis["boundary"].append({"direction": direction, "check": check,
                                             "slack_ps": None if slack == "none" else float(slack),
                                             "startpoint": start, "endpoint": end})
            elif fields[0] == "done":
                finished = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{result}:{number}: cannot parse '{line}'")
    if not finished:
        raise Unreadable(f"{result} ends before the analysis's last record")

    analysis["sinks"] = {}
    for fields in table(folder / "sinks.tsv", 6):
        pin, kind, clock, _, early, late = fields
        analysis["sinks"].setdefault(clock, {})[pin] = (kind, float(early), float(late))
    analysis["pairs"] = {}
    for fields in table(folder / "pairs.tsv", 4):
        launch, capture, launch_pin, capture_pin = fields
        analysis["pairs"].setdefault((launch, capture), []).append((launch_pin, capture_pin))
    return analysis


def table(path, width):
    if not path.is_file():
        raise Unreadable(f"sta wrote no {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != width:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        yield fields


## Figures

def figures(analysis):
    """Insertion, skew and crossing figures of one mode and corner from its sinks and pairs."""
    insertion = []
    skew = []
    for clock in analysis["clocks"]:
        sinks = analysis["sinks"].get(clock, {})
        if not sinks:
            raise Unreadable(f"{analysis['mode']} {analysis['corner']}: {clock} reaches no clock sink")

        # Count insertion from the clock's port, or for a divided clock from the mode's only clock port
        ports = analysis["ports"]
        if clock in ports:
            port = ports[clock]
        elif len(ports) == 1:
            port = next(iter(ports.values()))
        else:
            raise Unreadable(f"{analysis['mode']} {analysis['corner']}: {clock} has no port of its own among "
                             f"{len(ports)} clock ports")
        for kind in KINDS:
            late = [value[2] - port[2] for value in sinks.values() if value[0] == kind]
            if late:
                insertion.append({"clock": clock, "kind": kind, "port": port[0], "port_ps": port[2],
                                  "count": len(late), "min_ps": min(late),
                                  "mean_ps": sum(late) / len(late), "max_ps": max(late)})
        ordered = sorted(sinks.items(), key=lambda item: item[1][2])
        skew.append({"clock": clock, "count": len(sinks), "skew_ps": ordered[-1][1][2] - ordered[0][1][2],
                     "earliest": ordered[0][0], "latest": ordered[-1][0]})

    crossings = []
    for (launch, capture), (counted, others) in analysis["crossing_counts"].items():
        pairs = analysis["pairs"].get((launch, capture), [])
        entry = {"launch": launch, "capture": capture, "pairs": len(pairs), "other_endpoints": others,
                 "skew_ps": None, "low_ps": None, "high_ps": None}
        if len(pairs) != counted:
            raise Unreadable(f"{launch}->{capture}: {counted} pairs counted and {len(pairs)} written")
        for launch_pin, capture_pin in pairs:
            difference = analysis["sinks"][capture][capture_pin][2] - analysis["sinks"][launch][launch_pin][2]
            if entry["low_ps"] is None or difference < entry["low_ps"]:
                entry["low_ps"], entry["low_pair"] = difference, [launch_pin, capture_pin]
            if entry["high_ps"] is None or difference > entry["high_ps"]:
                entry["high_ps"], entry["high_pair"] = difference, [launch_pin, capture_pin]
        if pairs:
            entry["skew_ps"] = max(abs(entry["low_ps"]), abs(entry["high_ps"]))
        for check in ["setup", "hold"]:
            entry[f"{check}_ps"] = worst(analysis, check, launch, capture)
        crossings.append(entry)
    return insertion, skew, crossings


def worst(analysis, check, launch, capture):
    values = [row["slack_ps"] for row in analysis["slack"] if row["check"] == check and row["launch"] == launch
              and row["capture"] == capture and row["slack_ps"] is not None]
    return min(values) if values else None


def judge(analysis, insertion, skew, crossings):
    """Misses of one mode and corner, and what it lacks that it must have."""
    misses = []
    label = f"{analysis['mode']} {analysis['corner']}"
    errors = [f"{label}: {problem}" for problem in analysis["problems"]]
    judged = analysis["corner"] == JUDGED_CORNER

    # Every pair's slack
    for row in analysis["slack"]:
        if row["slack_ps"] is not None and row["slack_ps"] < 0:
            misses.append(f"{row['check']} {label} {row['launch']} -> {row['capture']} at {row['kind']} endpoints: "
                          f"{row['slack_ps']:.1f} ps")
    for clock in analysis["clocks"]:
        if worst(analysis, "setup", clock, clock) is None:
            errors.append(f"{label}: no setup path within {clock}")

    # Insertion and skew at the judged corner
    for row in insertion:
        limit = INSERTION_PS.get((row["clock"], row["kind"]))
        row["limit_ps"] = limit if judged else None
        if judged and limit is not None and row["max_ps"] > limit:
            misses.append(f"insertion {label} {row['clock']} at {row['kind']} sinks: {row['max_ps']:.1f} ps "
                          f"over {limit} ps")
    for row in skew:
        row["limit_ps"] = SKEW_PS if judged else None
        if judged and row["skew_ps"] > SKEW_PS:
            misses.append(f"skew {label} {row['clock']}: {row['skew_ps']:.1f} ps over {SKEW_PS} ps "
                          f"({row['earliest']} to {row['latest']})")

    # Crossings between clk_fast and the divided clocks
    if analysis["design"] == "txeq" and analysis["mode"] == "func":
        found = {(row["launch"], row["capture"]) for row in crossings}
        for launch, capture in CROSSINGS:
            if (launch, capture) not in found:
                errors.append(f"{label}: no path from {launch} to {capture}")
        for row in crossings:
            pair = (row["launch"], row["capture"])
            if pair not in CROSSINGS and pair not in OPTIONAL_CROSSINGS:
                continue
            if not row["pairs"]:
                if pair in CROSSINGS:
                    errors.append(f"{label}: {row['launch']} -> {row['capture']} has no register pair")
                continue
            row["limit_ps"] = CROSSING_SKEW_PS if judged else None
            if judged and row["skew_ps"] > CROSSING_SKEW_PS:
                extreme = row["high_pair"] if abs(row["high_ps"]) >= abs(row["low_ps"]) else row["low_pair"]
                misses.append(f"crossing skew {label} {row['launch']} -> {row['capture']}: {row['skew_ps']:.1f} ps "
                              f"over {CROSSING_SKEW_PS} ps ({extreme[0]} to {extreme[1]})")
    return misses, errors


## Report

def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def print_analysis(analysis, insertion, skew, crossings):
    print()
    print(f"{analysis['design']} {analysis['mode']} {analysis['corner']}: sta {analysis['seconds']} s, "
          f"{analysis['unannotated']} drivers unannotated ({analysis['unannotated_loaded']} loaded), "
          f"{analysis['partially_annotated']} partially")
    print(f"  {'launch':<10} {'capture':<10} {'setup_ps':>9} {'at':<5} {'endpoints':>9} {'hold_ps':>9} {'at':<5} {'endpoints':>9}")
    for launch in analysis["clocks"]:
        for capture in analysis["clocks"]:
            columns = []
            for check in ["setup", "hold"]:
                rows = [row for row in analysis["slack"] if row["check"] == check and row["launch"] == launch
                        and row["capture"] == capture and row["slack_ps"] is not None]
                first = min(rows, key=lambda row: row["slack_ps"]) if rows else None
                columns += [text(first and first["slack_ps"]), first["kind"] if first else "-",
                            sum(row["endpoints"] for row in rows)]
            if columns[2] or columns[5]:
                print(f"  {launch:<10} {capture:<10} {columns[0]:>9} {columns[1]:<5} {columns[2]:>9} "
                      f"{columns[3]:>9} {columns[4]:<5} {columns[5]:>9}")
    print(f"  {'clock':<10} {'sinks':<6} {'count':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8} {'limit_ps':>8}")
    for row in insertion:
        print(f"  {row['clock']:<10} {row['kind']:<6} {row['count']:>6} {row['min_ps']:>8.1f} {row['mean_ps']:>8.1f} "
              f"{row['max_ps']:>8.1f} {text(row['limit_ps'], 0):>8}")
    for row in skew:
        print(f"  {row['clock']:<10} {'all':<6} {row['count']:>6} {'skew':>8} {row['skew_ps']:>8.1f} {'':>8} "
              f"{text(row['limit_ps'], 0):>8}")
    for row in analysis["boundary"]:
        print(f"  {'lane pins ' + row['direction']:<21} {row['check']:<5} {text(row['slack_ps']):>9}  "
              f"{row['startpoint']} -> {row['endpoint']}")
    if crossings:
        print(f"  {'crossing':<21} {'setup_ps':>9} {'hold_ps':>9} {'pairs':>6} {'skew_ps':>8} {'limit_ps':>8}")
        for row in crossings:
            print(f"  {row['launch'] + ' -> ' + row['capture']:<21} {text(row['setup_ps']):>9} {text(row['hold_ps']):>9} "
                  f"{row['pairs']:>6} {text(row['skew_ps']):>8} {text(row.get('limit_ps'), 0):>8}")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the block across its levels")
    parser.add_argument("--level", choices=["flat", "lane"], default="flat")
    parser.add_argument("--top", default="build/signoff/txeq", help="the top's sign-off output")
    parser.add_argument("--lane", default="build/signoff/txeq_lane", help="the lane's sign-off output")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode SDC files")
    parser.add_argument("--top-sdc", default="txeq",
                        help="name of the top's mode SDC files, NAME.MODE.sdc, in the constraints folder")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--unannotated-max", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True, cwd=ROOT)
    result = {"level": args.level, "commit": commit.stdout.strip() or None, "constraints": args.constraints,
              "runs": {name: run_record(folder) for name, folder in [("txeq", args.top), ("txeq_lane", args.lane)]
                       if args.level == "flat" or name == "txeq_lane"},
              "limits": {"insertion_ps": {f"{clock}/{kind}": limit for (clock, kind), limit in INSERTION_PS.items()},
                         "skew_ps": SKEW_PS, "crossing_skew_ps": CROSSING_SKEW_PS, "judged_corner": JUDGED_CORNER},
              "analyses": [], "misses": [], "errors": []}
    for mode in args.modes:
        for corner in args.corners:
            try:
                analysis = run_analysis(args, mode, corner)
                insertion, skew, crossings = figures(analysis)
                misses, errors = judge(analysis, insertion, skew, crossings)
            except Unreadable as problem:
                log(f"ERROR {problem}")
                result["errors"].append(str(problem))
                continue
            print_analysis(analysis, insertion, skew, crossings)
            result["misses"] += misses
            result["errors"] += errors
            result["analyses"].append({key: analysis[key] for key in ["design", "mode", "corner", "seconds", "warnings",
                                                                    "unannotated", "unannotated_loaded",
                                                                    "partially_annotated", "problems", "clocks",
                                                                    "slack", "boundary", "inputs"]}
                                      | {"insertion": insertion, "skew": skew, "crossings": crossings})

    print()
    for name, record in result["runs"].items():
        print(f"{name} inputs: {record['folder']}, netlist of {record['netlist_time']}, sign-off verdict {record['verdict']}")
    for miss in result["misses"]:
        print(f"MISS {miss}")
    for error in result["errors"]:
        print(f"ERROR {error}")
    result["verdict"] = "pass" if not result["misses"] and not result["errors"] else "fail"
    with open(Path(args.out, "flat_timing.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    summary = f"{len(result['misses'])} misses, {len(result['errors'])} errors"
    log(f"{'PASS' if result['verdict'] == 'pass' else 'FAIL'} ({summary}), figures in {args.out}/flat_timing.json")
    return 0 if result["verdict"] == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
