#!/bin/bash
set -u

cd "$(dirname "$0")/.."

passed=0
failed=0

count() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $1: pass"
  else
    failed=$((failed + 1))
    echo "== $1: FAIL"
  fi
}

step() {
  local name="$1"
  shift
  echo "== $name"
  "$@"
  count "$name" $?
}

# a step that ran in the background
collect() {
  echo "== $1"
  wait "$2"
  local status=$?
  cat "$3"
  count "$1" $status
}

# The function checks run beside the flow, on 6 of the 14 threads that the
# two take together, since each alone is about 20 minutes. Synthesis, the
# first third of the flow, runs on one thread.
step model python3 -m pytest -q model

mkdir -p build
signoff run signoff/madtom_dpa.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_function > build/ci_function.log 2>&1 &
function_job=$!

step flow make place THREADS=8

# The floorplan check takes seconds and the early run minutes, so the check
# runs beside it.
make check_floorplan > build/ci_floorplan.log 2>&1 &
floorplan_job=$!
step early signoff run signoff/madtom_dpa.toml --early build/flow/place.odb --out build/signoff/ci_early
collect floorplan $floorplan_job build/ci_floorplan.log

collect function $function_job build/ci_function.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
