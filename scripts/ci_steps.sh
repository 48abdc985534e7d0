#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# Require wait -p, which names the step that ended
if (( BASH_VERSINFO[0] * 100 + BASH_VERSINFO[1] < 501 )); then
  echo "ci: bash 5.1 or later is needed, this is $BASH_VERSION"
  exit 2
fi

# Thread budget, shared by the steps that run side by side
threads="${CI_THREADS:-$(nproc)}"
if ! [[ "$threads" =~ ^[1-9][0-9]*$ ]]; then
  echo "ci: CI_THREADS must be a positive whole number, not '$threads'"
  exit 2
fi
half=$(( threads > 1 ? threads / 2 : 1 ))
rest=$(( threads > 1 ? threads - half : 1 ))
pair=$(( threads > 1 ? 2 : 1 ))

declare -a order=()
declare -A step_threads=() step_after=() step_command=() step_verdict=() step_state=() step_start=() step_pid=()

# Declare one step: name, threads, steps it waits for, command
add_step() {
  local name="$1" count="$2" after="$3"
  shift 3
  order+=("$name")
  step_threads[$name]=$count
  step_after[$name]=$after
  step_command[$name]="$(printf '%q ' "$@")"
  step_verdict[$name]=0
  [ "$1" = signoff ] && step_verdict[$name]=1
  step_state[$name]=waiting
}

# Reference model
add_step model 1 "" python3 model/txeq_model.py --self-test

# Function at both levels, side by side on half the budget each
# These two runs take most of the time, so they start first. The top takes the odd thread.
add_step top_function "$rest" "" \
  signoff run signoff/txeq.toml --only lock,design,bench,coverage,mutants -j "$rest" --out build/ci/signoff_top
add_step lane_function "$half" "" \
  signoff run signoff/txeq_lane.toml --only lock,design,bench,coverage,mutants -j "$half" --out build/ci/signoff_lane

# Function of release 1.1 on the patched copy of the sources
add_step eco_sources 1 "" make eco-sources
add_step eco_function "$half" "eco_sources" \
  signoff run signoff/txeq_eco.toml --only lock,design,bench,coverage,mutants -j "$half" --out build/ci/signoff_eco

# Proof of the handshake block's bound in release 1.2's constraints, and the block that must fail it
add_step block_check "$pair" "" make eco-block-check BLOCK_THREADS="$pair"
add_step block_check_bad 1 "" make eco-block-check-bad BLOCK_THREADS=1

# Lane probes of the testbench on their own bad inputs
add_step probes_bad "$pair" "" make sim-probes-bad THREADS="$pair"

# Lane flow through global placement, with its flow checks
# OpenROAD spends most of these stages on one thread, so more threads gain little here.
add_step lane_flow 1 "" make lane-ci THREADS=1

# Top synthesis
add_step top_synth 1 "" make top-synth THREADS=1

# Early sign-off on the placed lane and the synthesized top
add_step lane_early "$pair" "lane_flow" \
  signoff run signoff/txeq_lane.toml --early build/txeq_lane/gpl.odb -j "$pair" --out build/ci/early_lane
# The top's run has time to spare behind the lane flow, so one thread is enough for it.
add_step top_early 1 "top_synth" \
  signoff run signoff/txeq.toml --early build/txeq/synth.v -j 1 --out build/ci/early_top

# Floorplan and scan targets, and the check's own bad inputs
# Both wait for the lane flow, because make would place the lane again if they found no database.
add_step targets "$pair" "lane_flow" make check-targets-lane TARGETS_THREADS="$pair"
add_step targets_bad "$pair" "lane_flow" make check-targets-bad TARGETS_THREADS="$pair"

passed=0
failed=0
failures=""
free=$threads

# Start one step in the background, its output in its own log
start_step() {
  local name="$1"
  echo "ci: $name started on ${step_threads[$name]} of $threads threads"
  step_start[$name]=$SECONDS
  step_state[$name]=running
  free=$((free - step_threads[$name]))
  ( eval "${step_command[$name]}" ) < /dev/null > "build/ci/$name.log" 2>&1 &
  step_pid[$name]=$!
}

# Count one ended step and show its verdict
finish_step() {
  local name="$1" status="$2"
  local seconds=$((SECONDS - step_start[$name]))
  step_state[$name]=done
  free=$((free + step_threads[$name]))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $seconds s, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
  if [ "${step_verdict[$name]}" -eq 1 ]; then
    grep -E "^SIGNOFF " "build/ci/$name.log" | tail -n 1
  fi
}

# Stop a step's whole process tree
stop_tree() {
  local child
  for child in $(ps -o pid= --ppid "$1" 2>/dev/null); do
    stop_tree "$child"
  done
  kill "$1" 2>/dev/null
}

# Stop the running steps when CI itself is stopped
stop_all() {
  local name
  for name in "${order[@]}"; do
    [ "${step_state[$name]}" = running ] && stop_tree "${step_pid[$name]}"
  done
  echo "ci: stopped, $passed passed and $failed failed so far"
  exit 130
}
trap stop_all INT TERM

echo "ci: ${#order[@]} steps on $threads threads"
remaining=${#order[@]}
while [ "$remaining" -gt 0 ]; do

  # Start ready steps in the order above, and hold back the rest once one does not fit
  # A step waits for the steps it reads to end, passed or failed, as when the steps ran one by one.
  for name in "${order[@]}"; do
    [ "${step_state[$name]}" = waiting ] || continue
    ready=1
    for before in ${step_after[$name]}; do
      [ "${step_state[$before]}" = done ] || ready=0
    done
    [ "$ready" -eq 1 ] || continue
    [ "${step_threads[$name]}" -le "$free" ] || break
    start_step "$name"
  done

  # Wait for any step to end
  ended=""
  wait -n -p ended
  status=$?
  if [ -z "$ended" ]; then
    echo "ci: no step is running and none can start"
    exit 1
  fi
  for name in "${order[@]}"; do
    if [ "${step_state[$name]}" = running ] && [ "${step_pid[$name]}" = "$ended" ]; then
      finish_step "$name" "$status"
      remaining=$((remaining - 1))
    fi
  done
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:$failures"
  exit 1
fi
