#!/bin/bash
# builds the block to GDS, runs the sign-off command and the project's own
# checks, prints one result line, and fails if any step failed
set -u
cd "$(dirname "$0")/.."
step_logs=build/signoff-logs
mkdir -p $step_logs
source scripts/steps.sh
threads=${THREADS:-8}

step flow make gds THREADS=$threads
# the hand-off views first, since sign-off compares the committed ones with them
step views make views THREADS=$threads
step signoff signoff run signoff/pvm.toml --record -j $threads --out build/signoff/full
step scan-shift make scan-shift SCAN_DB=build/pvm/final.odb
step xcheck make xcheck
step floorplan make check-floorplan CHECK_DB=build/pvm/final.odb
step vt-mix make vt-mix VT_DB=build/pvm/final.odb
step vt-leakage make vt-leakage
step clocks make clock-check
step hold-repair make hold-census HOLD_DB=build/pvm/repair.odb
step hold-final make hold-census
step views-check make views-check

finish signoff
