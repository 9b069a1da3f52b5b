#!/bin/bash
# Wait for a sign-off run's turn beside another that is still running
# Usage: wait_turn.sh STEP_DIR STEP MEMORY_GB [CHECK...]
# Returns when STEP has an outcome, or when STEP's log lists every CHECK as reported and the machine has
# MEMORY_GB of memory available. The checks named are those that load the whole design into timing
# sessions; what a run does after them (DRC, simulation) needs far less memory. An outcome or log older
# than the top's layout step's outcome is an earlier call's and is not read: every turn comes after that
# step, which each call runs, and a step kept from an earlier call has its outcome touched.
set -u
step_dir=$1; step=$2; memory_gb=$3; shift 3
log=$step_dir/$step.log
reference=$step_dir/layout-top.status
[ -f "$reference" ] || { echo "turn: FAIL, no outcome of the top's layout step in $step_dir"; exit 1; }
while true; do
  if [ -f "$step_dir/$step.status" ] && [ "$step_dir/$step.status" -nt "$reference" ]; then
    echo "turn: $step has ended ($(cat "$step_dir/$step.status"))"
    exit 0
  fi
  if [ -f "$log" ] && [ "$log" -nt "$reference" ]; then
    missing=""
    for check in "$@"; do
      grep -qE "^(PASS|FAIL|N/A|OPEN) +$check " "$log" || missing="$missing $check"
    done
    available=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)
    if [ -z "$missing" ] && [ "$available" -ge "$memory_gb" ]; then
      echo "turn: $step has reported$(printf ' %s' "$@"), $available GB available"
      exit 0
    fi
  fi
  sleep 30
done
