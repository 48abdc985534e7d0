#!/usr/bin/env python3
# Hand-off SDC views in plain sta

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ["txeq_lane", "txeq"]
MODES = ["func", "shift"]
CORNER = "SS"
KIT_PARTS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]
SRAMS = ["fakeram7_64x256", "fakeram_256x128"]
TCL = Path(__file__).resolve().parent / "handoff_check.tcl"

# Commands that a written SDC view may hold, and those that may stand in its brackets
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode",
    "set_wire_load_model",
}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
                   "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}
DELAY_OPTIONS = {"-clock", "-reference_pin"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
KIT_WARNING = re.compile(r"Warning 1212: (\S+) line \d+, timing group from output port\.$")


def log(message):
    print(f"handoff_check: {message}", flush=True)


## Text of the SDC

def logical_lines(path):
    """Each command of a file with its first line number, continuation lines joined."""
    pending, start = "", 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            yield start, text
    if pending:
        yield start, pending.strip()


def split_words(text):
    """Top-level words of one command, keeping braced, bracketed and quoted groups whole."""
    words, word, depth, quoted = [], "", 0, False
    for char in text:
        if depth == 0 and not quoted and char.isspace():
            if word:
                words.append(word)
            word = ""
            continue
        word += char
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    if word:
        words.append(word)
    return words


def text_problems(text):
    """What makes a command more than a constraint: variables, scripts and unknown bracket commands."""
    problems = []
    braces = 0
    for index, char in enumerate(text):
        if char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif braces == 0 and char == "$":
            problems.append(f"uses a variable ({text[index:index + 20].split()[0]})")
        elif braces == 0 and char == ";":
            problems.append("holds more than one command")
        elif braces == 0 and char == "[":
            command = re.match(r"\[\s*(\S+)", text[index:])
            if command and command.group(1).rstrip("]") not in OBJECT_COMMANDS:
                problems.append(f"calls {command.group(1).rstrip(']')} in brackets")
    return problems


def read_sdc_text(path):
    """Problems of the SDC's text, and the ports that a set_max_delay bounds from."""
    problems, bounded = [], set()
    for number, text in logical_lines(path):
        words = split_words(text)
        command = words[0]
        where = f"{path.name}:{number}"
        if command not in SDC_COMMANDS:
            problems.append(f"{where}: {command} is not an SDC command")
            continue
        problems += [f"{where}: {command} {problem}" for problem in text_problems(text)]

        # Port delays: a number against a clock
        if command in ("set_input_delay", "set_output_delay"):
            positional, options, index = [], {}, 1
            while index < len(words):
                if words[index] in DELAY_OPTIONS and index + 1 < len(words):
                    options[words[index]] = words[index + 1]
                    index += 2
                    continue
                if not words[index].startswith("-"):
                    positional.append(words[index])
                index += 1
            if len(positional) != 2:
                problems.append(f"{where}: {command} has {len(positional)} arguments, not a delay and its ports")
            elif not NUMBER.match(positional[0]):
                problems.append(f"{where}: {command} delay {positional[0]} is not a number")
            if "-clock" not in options:
                problems.append(f"{where}: {command} names no clock")

        # Ports bounded from by a maximum delay, the asynchronous inputs
        if command == "set_max_delay" and "-from" in words:
            start = words[words.index("-from") + 1] if words.index("-from") + 1 < len(words) else ""
            for group in re.findall(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", start):
                bounded.update(group.strip("{}").split())
    return problems, bounded


## Plain sta session

def kit_liberty(platform, level, handoff):
    folder = platform / "lib" / "NLDM"
    files = [folder / f"asap7sc7p5t_{part}_{vt}_{CORNER}_nldm_{date}.lib{'' if part == 'SEQ' else '.gz'}"
             for vt in ("RVT", "LVT", "SLVT") for part, date in KIT_PARTS]
    if level == "txeq":
        files += [folder / f"{sram}.lib" for sram in SRAMS]
        files.append(handoff / "txeq_lane" / f"txeq_lane_{CORNER}.lib")
    return files


def run_sta(sta, level, mode, handoff, platform, out, timeout):
    """One mode of one level: its log's records, or the problems that stopped it."""
    folder = handoff / level
    views = [folder / f"{level}.v", folder / f"{level}_{CORNER}.spef", folder / f"{level}_{mode}.sdc"]
    liberty = kit_liberty(platform, level, handoff)
    missing = [str(path) for path in views + liberty if not path.is_file()]
    if missing:
        return {"problems": [f"cannot read {path}" for path in missing]}
    netlist, spef, sdc = views
    environment = {"LIBERTY_FILES": " ".join(str(path) for path in liberty), "NETLIST": str(netlist),
                   "DESIGN": level, "SPEF": str(spef), "SDC": str(sdc)}
    command = [sta, "-no_init", "-no_splash", "-exit", str(TCL)]
    log_path = out / f"{level}_{mode}.log"
    try:
        result = subprocess.run(command, env={**os.environ, **environment},
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return {"problems": [f"sta did not finish within {timeout} s"]}
    output = result.stdout + result.stderr
    log_path.write_text(output)
    return parse_log(output, result.returncode, platform, log_path)


def parse_log(output, returncode, platform, log_path):
    found = {"problems": [], "ports": {}, "slack": {}, "unconstrained": None, "kit_warnings": 0, "log": log_path}
    reading_liberty, done = True, False
    for line in output.splitlines():
        if line.startswith("handoff_check: "):
            if line.startswith("handoff_check: reading ") and not line.endswith("Liberty"):
                reading_liberty = False
            continue
        fields = line.split("\t")
        warning = KIT_WARNING.match(line)
        if warning and reading_liberty and Path(warning.group(1)).resolve().is_relative_to(platform):
            found["kit_warnings"] += 1
        elif fields[0] == "PORT" and len(fields) >= 6 and len(fields) == 6 + 4 * int(fields[5]):
            name, direction, clocks, case = fields[1:5]
            delays = [tuple(fields[index:index + 4]) for index in range(6, len(fields), 4)]
            found["ports"][name] = {"direction": direction, "clocks": [] if clocks == "-" else clocks.split(","),
                                    "case": case, "delays": delays}
        elif fields[0] == "SLACK" and len(fields) == 3:
            found["slack"][fields[1]] = fields[2]
        elif fields[0] == "UNCONSTRAINED" and len(fields) == 2:
            found["unconstrained"] = int(fields[1])
        elif line == "DONE":
            done = True
        elif line.startswith("SDC_ERROR "):
            found["problems"].append(f"sta cannot read the SDC: {line[10:]}")
        elif "not found" in line:
            found["problems"].append(f"unresolved object: {line.strip()}")
        else:
            found["problems"].append(f"unexpected line in {log_path}: {line.strip()[:160]}")
    if not done or returncode != 0:
        found["problems"].append(f"sta stopped before the end of the check (exit code {returncode}), see {log_path}")
    return found


## Ports

def judge_ports(level, mode, found, other_clocks, bounded):
    """Problems of the ports, and the exempt ones with their reasons."""
    problems, exempt, clocked = [], [], set()
    for name, port in found["ports"].items():
        if port["clocks"]:
            exempt.append(f"{name} (clock {','.join(port['clocks'])})")
            continue
        if port["case"] in ("0", "1"):
            exempt.append(f"{name} (held at {port['case']})")
            continue
        if name in other_clocks:
            exempt.append(f"{name} (clock of the other mode)")
            continue
        if port["direction"] == "input" and name in bounded and not port["delays"]:
            exempt.append(f"{name} (asynchronous, set_max_delay)")
            continue
        kinds = {"input": ["input"], "output": ["output"]}.get(port["direction"], ["input", "output"])
        for kind in kinds:
            delays = [delay for delay in port["delays"] if delay[0] == kind]
            sides = {side for _, min_max, _, _ in delays for side in ("min", "max") if min_max in (side, "min_max")}
            if not delays:
                problems.append(f"port {name} has no {kind} delay")
                continue
            if sides != {"min", "max"}:
                problems.append(f"port {name} has no {({'min', 'max'} - sides).pop()} {kind} delay")
            for _, _, clock, value in delays:
                if clock == "-":
                    problems.append(f"port {name} has an {kind} delay of {value} ps against no clock")
                else:
                    clocked.add(clock)
    return problems, exempt, clocked


def main():
    parser = argparse.ArgumentParser(description="Read each level's SDC views in plain sta from the hand-off folder")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the kit's Liberty")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--out", required=True, help="folder for the sta logs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    handoff, platform, out = Path(args.handoff).resolve(), Path(args.platform).resolve(), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sta = shutil.which("sta") or shutil.which("sta", path=str(Path(shutil.which("openroad") or "/").parent))
    if not sta:
        log("FAIL: no sta binary on the PATH or beside openroad")
        print("handoff_check: 0 passed, 1 failed")
        sys.exit(1)
    log(f"sta is {sta}, views from {handoff}")

    # Read each SDC's text
    views = [(level, mode) for level in args.levels for mode in MODES]
    texts = {}
    for level, mode in views:
        sdc = handoff / level / f"{level}_{mode}.sdc"
        if not sdc.is_file():
            texts[level, mode] = ([f"cannot read {sdc}"], set())
            continue
        texts[level, mode] = read_sdc_text(sdc)
        count = len(texts[level, mode][0])
        log(f"{level} {mode}: text of {sdc.name} read, {count} problem{'' if count == 1 else 's'}")

    # Read each view in its own sta session
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {view: pool.submit(run_sta, sta, *view, handoff, platform, out, args.timeout) for view in views}
        for view in views:
            log(f"{view[0]} {view[1]}: sta session queued")
        sessions = {view: future.result() for view, future in futures.items()}

    # Judge every view
    failed = 0
    for level, mode in views:
        problems = list(texts[level, mode][0]) + sessions[level, mode]["problems"]
        found = sessions[level, mode]
        if found.get("ports"):
            other = [other for other in MODES if other != mode]
            other_clocks = {name for view in other for name, port in sessions.get((level, view), {}).get("ports", {}).items()
                            if port["clocks"]}
            if any(not sessions.get((level, view), {}).get("ports") for view in other):
                problems.append("the other mode was not read, so its clock ports are not known")
            port_problems, exempt, clocked = judge_ports(level, mode, found, other_clocks, texts[level, mode][1])
            problems += port_problems
            slack = {check: f"{value} ps" if NUMBER.match(value) else "none timed"
                     for check, value in found["slack"].items()}
            log(f"{level} {mode}: {len(found['ports'])} ports, delays on {' '.join(sorted(clocked)) or 'no clock'}; "
                f"worst setup {slack.get('setup', 'not reported')}, worst hold {slack.get('hold', 'not reported')}, "
                f"{found['unconstrained']} unconstrained endpoints")
            log(f"{level} {mode}: without a delay, as allowed: {', '.join(exempt) or 'none'}")
        elif not problems:
            problems.append("sta listed no port")
        if problems:
            failed += 1
            for problem in problems[:20]:
                print(f"FAIL {level} {mode}: {problem}", flush=True)
            if len(problems) > 20:
                print(f"FAIL {level} {mode}: and {len(problems) - 20} more problems", flush=True)
        else:
            print(f"PASS {level} {mode}: {level}_{mode}.sdc reads in plain sta with every port delay a number "
                  f"against its clock", flush=True)

    print(f"handoff_check: {len(views) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
