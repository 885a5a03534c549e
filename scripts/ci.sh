#!/usr/bin/env bash
# runs every step of the landing check, the slow ones side by side, and fails if any step fails
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -n 30 "build/ci/$name.log"
  fi
}

step withdrawn make withdrawn
step lint make lint

# the testbench and its mutants run beside the layout flow
make bench > build/ci/bench.log 2>&1 &
bench_pid=$!

step place make place
step floorplan-check make check-floorplan
step slack make check-slack
step slvt make check-slvt
step grid make check-grid
step early make early
step equivalence make equivalence

if wait "$bench_pid"; then
  passed=$((passed + 1))
  echo "PASS bench"
else
  failed=$((failed + 1))
  missed+=("bench")
  echo "FAIL bench (last lines of build/ci/bench.log follow)"
  tail -n 40 build/ci/bench.log
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
