#!/usr/bin/env python3
# Testbench runs with the lane probes

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Runs that reset the lanes in traffic, load and switch around a reset, and go idle
TESTS = ["idle", "reset_fast", "taps", "packets"]

# SRAM models, as sign-off's [[macro]] entries name them
MODELS = ["models/fakeram7_64x256.sv", "models/fakeram_256x128.sv"]


def main():
    parser = argparse.ArgumentParser(description="Build the testbench with TXEQ_LANE_PROBES and run it")
    parser.add_argument("--rtl", type=Path, help="folder that replaces rtl/, for a bad input")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tests", nargs="+", default=TESTS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    rtl = [Path(name) for name in design["files"]]
    if args.rtl:
        rtl = [args.rtl.resolve() / path.name if path.parts[0] == "rtl" else path for path in rtl]
    sources = [ROOT / "tb/txeq_cells.sv", *(ROOT / name for name in MODELS), *(ROOT / path for path in rtl),
               *(ROOT / name for name in design["bench"]["files"])]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit(f"sim_probes: missing sources: {' '.join(missing)}")

    # Build the probe bench
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    print(f"sim_probes: building {design['bench']['top']} with TXEQ_LANE_PROBES" + (f", RTL from {args.rtl}" if args.rtl else ""),
          flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-DTXEQ_LANE_PROBES", "--top-module", design["bench"]["top"], "-o", "bench",
               "--Mdir", str(args.out / "obj"), "--build-jobs", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               *(f"-I{ROOT / folder}" for folder in ("rtl", "tb")), *map(str, sources)]
    with open(args.out / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if built.returncode != 0:
        print((args.out / "build.log").read_text()[-3000:])
        sys.exit(f"sim_probes: FAIL build, see {args.out / 'build.log'}")
    print(f"sim_probes: built in {time.time() - start:.0f} s", flush=True)

    # Run each test from the project's root, as sign-off does
    failed = []
    for test in args.tests:
        start = time.time()
        log = args.out / f"{test}.log"
        try:
            run = subprocess.run([str(args.out / "obj/bench"), f"+test={test}", "+period_ns=1.0"], cwd=ROOT,
                                 capture_output=True, text=True, timeout=args.timeout)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "timed out\n"
        log.write_text(output)
        lines = [line for line in output.splitlines() if line.startswith(("BENCH", "lane ports", "  lane clocks"))]
        verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
        passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in output
        for line in lines:
            print(f"  {line.strip()}")
        print(f"{'PASS' if passed else 'FAIL'} {test} in {time.time() - start:.1f} s", flush=True)
        if not passed:
            failed.append(test)

    if failed:
        sys.exit(f"sim_probes: FAIL {' '.join(failed)}")
    print(f"sim_probes: PASS {len(args.tests)} runs")


if __name__ == "__main__":
    main()
