#!/bin/bash
# runs every CI step for both blocks, prints one result line, and fails if any
# step failed
set -u
cd "$(dirname "$0")/.."
step_logs=build/ci-logs
mkdir -p $step_logs
source scripts/steps.sh

step model python3 -m pytest -q tests/model
step cases python3 tests/cases/generate.py --check

for design in pvm pvm_l8; do
  step function-$design signoff run signoff/$design.toml --only lock,design,bench,coverage,mutants \
    -j 8 --out build/signoff/function-$design
  step xcheck-$design make xcheck DESIGN=$design
  step flow-$design make ci-flow DESIGN=$design THREADS=8
done

finish ci
