#!/bin/bash
# builds one block to GDS (DESIGN, default pvm), runs the sign-off command and
# the project's own checks, prints one result line, and fails if any step failed
set -u
cd "$(dirname "$0")/.."
design=${DESIGN:-pvm}
build=build/$design
step_logs=build/signoff-logs/$design
mkdir -p $step_logs
source scripts/steps.sh
threads=${THREADS:-8}
export DESIGN=$design

step flow make gds THREADS=$threads
# the hand-off views first, since sign-off compares the committed ones with them
step views make views THREADS=$threads
step signoff signoff run signoff/$design.toml --record -j $threads --out build/signoff/$design
step scan-shift make scan-shift SCAN_DB=$build/final.odb
step xcheck make xcheck
step floorplan make check-floorplan CHECK_DB=$build/final.odb
step vt-mix make vt-mix VT_DB=$build/final.odb
step vt-leakage make vt-leakage
step clocks make clock-check
step hold-repair make hold-census HOLD_DB=$build/repair.odb
step hold-final make hold-census
step views-check make views-check

finish "signoff $design"
