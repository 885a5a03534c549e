#!/usr/bin/env bash
# runs every step of the landing check, the slow ones side by side, and fails if any step fails
set -uo pipefail
STEP_LOGS=build/ci
source "$(dirname "$0")/steps.sh"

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

summary
