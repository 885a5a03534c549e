#!/usr/bin/env bash
# runs every step of the landing check, the slow ones side by side, and fails if any step fails
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0
declare -A jobs

report() {
  local name=$1 status=$2 lines=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -n "$lines" "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  "$@" > "build/ci/$name.log" 2>&1
  report "$name" $? 30
}

# a step in the background, reported by finish
start() {
  local name=$1
  shift
  "$@" > "build/ci/$name.log" 2>&1 &
  jobs[$name]=$!
}

finish() {
  local name
  for name in "$@"; do
    wait "${jobs[$name]}"
    report "$name" $? 40
  done
}

step withdrawn make withdrawn
step lint make lint

# the testbench, its mutants and coverage run beside the layout flow
start bench make bench

step place make place
step floorplan-check make check-floorplan
step slack make check-slack
step slvt make check-slvt
step grid make check-grid
step early make early
step final make final
step route make check-route

start routed-slack make check-routed-slack
start equivalence make equivalence
start clocks make check-clocks
start scan-shift make scan-shift
start reset-x make reset-x
start unit-gates make unit-gates
start latency-final make latency-final
finish routed-slack equivalence clocks scan-shift reset-x unit-gates latency-final bench

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
