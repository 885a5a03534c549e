#!/usr/bin/env bash
# runs every step of the landing check, the slow ones side by side, and fails if any step fails
set -uo pipefail
STEP_LOGS=build/ci
source "$(dirname "$0")/steps.sh"

step withdrawn make withdrawn
step lint make lint

# the testbench, its mutants and coverage run beside the layout flow
start bench make bench
start contexts make contexts

step place make place

# the checks of the placed layout need nothing later, so they run beside the rest of the flow
start floorplan-check make check-floorplan
start slack make check-slack
start grid make check-grid
start early make early

step final make final
step route make check-route
step slvt make check-slvt

# the routed timing and the clock report both read the extraction: it is made once here, since two makes
# that both run the stage write the same SPEF, and one can read it while the other writes it
step extract make extract

start routed-slack make check-routed-slack
start equivalence make equivalence
start clocks make check-clocks
start scan-shift make scan-shift
start reset-x make reset-x
start unit-gates make unit-gates
start latency-final make latency-final
finish floorplan-check slack grid early routed-slack equivalence clocks scan-shift reset-x unit-gates \
  latency-final bench contexts

summary
