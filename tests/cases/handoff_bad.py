# Bad SDC views of the lane for the hand-off check

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

LEVEL = "txeq_lane"
VIEWS = [f"{LEVEL}.v", f"{LEVEL}_SS.spef", f"{LEVEL}_func.sdc", f"{LEVEL}_shift.sdc"]

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("handoff", help="hand-off folder with the lane's good views")
parser.add_argument("out")
parser.add_argument("--check", required=True, help="command of the hand-off check")
args = parser.parse_args()

# Read the cases
cases = []
with open(args.table) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) != 5 or fields[3] not in ("pass", "fail"):
            sys.exit(f"handoff_bad: {args.table}:{number} is not case, mode, edit, outcome, pattern")
        cases.append([field.strip() for field in fields])
good = Path(args.handoff, LEVEL)
missing = [name for name in VIEWS if not (good / name).is_file()]
if missing:
    sys.exit(f"handoff_bad: {good} lacks {' '.join(missing)}; run make handoff first")

wrong = 0
for case, mode, edit, outcome, pattern in cases:
    # Link the good views and write the edited SDC beside them
    folder = Path(args.out, case, LEVEL)
    folder.mkdir(parents=True)
    for name in VIEWS:
        (folder / name).symlink_to((good / name).resolve())
    if edit != "-":
        sdc = folder / f"{LEVEL}_{mode}.sdc"
        sdc.unlink()
        text = subprocess.run(["sed", "-f", edit, str(good / sdc.name)], capture_output=True, text=True, check=True).stdout
        if text == (good / sdc.name).read_text():
            sys.exit(f"handoff_bad: {case}: {edit} changes nothing in {sdc.name}")
        sdc.write_text(text)

    # Run the check, which must end as the table says with a line that matches the pattern
    command = shlex.split(args.check) + ["--handoff", str(folder.parent), "--levels", LEVEL,
                                         "--out", str(folder.parent / "check")]
    print(f"handoff_bad: {case}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    Path(args.out, f"{case}.log").write_text(output)
    status = "pass" if result.returncode == 0 else "fail"
    matches = [line for line in output.splitlines() if re.search(pattern, line)]
    if status != outcome:
        print(f"handoff_bad: {case}: the check ended in {status}, expected {outcome}", flush=True)
        print("\n".join(f"    {line}" for line in output.strip().splitlines()[-5:]), flush=True)
        wrong += 1
    elif not matches:
        print(f"handoff_bad: {case}: no line matches '{pattern}'", flush=True)
        print("\n".join(f"    {line}" for line in output.strip().splitlines()[-5:]), flush=True)
        wrong += 1
    else:
        print(f"handoff_bad: {case}: {status} as expected: {matches[0]}", flush=True)

print(f"handoff_bad: {len(cases) - wrong} of {len(cases)} cases ended as expected")
sys.exit(1 if wrong else 0)
