#!/usr/bin/env bash
# the whole sign-off: the layout and its views from this checkout, the sign-off command in both modes, and
# the project's own checks beside it; every step runs, and the run fails if any step fails
set -uo pipefail
STEP_LOGS=build/signoff-steps
source "$(dirname "$0")/steps.sh"

step final make final views
step views-check make check-views
start signoff signoff run "$SIGNOFF_CONFIG" -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS

step routed-slack make check-routed-slack
step clocks make check-clocks
step slvt make check-slvt
step floorplan-check make check-floorplan
step scan-shift make scan-shift
step reset-x make reset-x
step unit-gates make unit-gates
step latency-final make latency-final
step equivalence make equivalence
finish signoff

tail -n 3 "$STEP_LOGS/signoff.log"
summary
