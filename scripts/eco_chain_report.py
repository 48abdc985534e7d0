#!/usr/bin/env python3
"""Scan chain report of release 1.1's top: release 1.0's report with the ECO's count flops added.

The ECO stitches its new registers into one top chain, right after framing_error_q (flow/scripts/eco_insert.py,
whose log names the flops it added). This script writes release 1.0's chain report again with that chain's
length grown by the number of new flops, and its inversion following the length, since every scan flop inverts.
The scan shift simulation then checks the report against a trace of the ECO's netlist and a shift through it.
"""

import argparse
import re
import sys

INSERT_LINE = re.compile(r"^eco_insert: chain (\S+) -> (\d+) count flops -> (\S+)$")


def fail(message):
    print(f"eco_chain_report: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-report", required=True, help="release 1.0's scan_chains.txt")
    parser.add_argument("--insert-log", required=True, help="log of the ECO's insertion")
    parser.add_argument("--chain", type=int, required=True, help="top chain that holds framing_error_q")
    parser.add_argument("--out", required=True, help="scan_chains.txt of the ECO")
    args = parser.parse_args()

    try:
        with open(args.insert_log) as handle:
            found = [INSERT_LINE.match(line.rstrip("\n")) for line in handle]
        with open(args.start_report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read: {error}")
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{args.insert_log} has {len(found)} chain lines of the insertion, not 1")
    added = int(found[0].group(2))
    if added <= 0:
        fail(f"the insertion added {added} flops to the chain")

    out = ["# Written by scripts/eco_chain_report.py from release 1.0's report and the ECO's insertion log:",
           f"# chain {args.chain} holds {added} count flops after {found[0].group(1)}"]
    header = None
    changed = 0
    for line in lines:
        fields = line.split()
        if line.startswith("#") or not fields:
            out.append(line)
            continue
        if fields[0] == "chain":
            header = fields
            out.append(line)
            continue
        if header is None or len(fields) != len(header) or not fields[0].isdigit():
            fail(f"unparsed line in {args.start_report}: {line}")
        if int(fields[0]) == args.chain:
            row = dict(zip(header, fields))
            length = int(row["length"]) + added
            row["length"] = str(length)
            row["inverted"] = "yes" if length % 2 else "no"
            fields = [row[name] for name in header]
            changed += 1
        out.append("  ".join(fields))
    if header is None or changed != 1:
        fail(f"{args.start_report} has {changed} rows for chain {args.chain}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"eco_chain_report: chain {args.chain} grows by {added} flops, written to {args.out}", flush=True)


if __name__ == "__main__":
    main()
