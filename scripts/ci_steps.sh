#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Run one step, log it and count it
step() {
  local name="$1"
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
}

# Run one sign-off step and show its verdict
signoff_step() {
  local name="$1"
  shift
  step "$name" signoff "$@"
  grep -E "^SIGNOFF " "build/ci/$name.log" | tail -n 1
}

threads="${CI_THREADS:-12}"

# Reference model
step model python3 model/txeq_model.py --self-test

# Function at both levels
signoff_step lane_function run signoff/txeq_lane.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_lane
signoff_step top_function run signoff/txeq.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_top

# Lane flow through global placement, with its flow checks
step lane_flow make lane-ci THREADS="$threads"
signoff_step lane_early run signoff/txeq_lane.toml --early build/txeq_lane/gpl.odb -j "$threads" --out build/ci/early_lane

# Top synthesis and its constraints
step top_synth make top-synth THREADS="$threads"
signoff_step top_early run signoff/txeq.toml --early build/txeq/synth.v -j "$threads" --out build/ci/early_top

# Lane probes of the testbench on their own bad inputs
step probes_bad make sim-probes-bad THREADS="$threads"

# Floorplan and scan targets, and the check's own bad inputs
step targets make check-targets-lane
step targets_bad make check-targets-bad

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:$failures"
  exit 1
fi
