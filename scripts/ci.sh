#!/bin/bash
# runs every CI step, prints one result line, and fails if any step failed
set -u
cd "$(dirname "$0")/.."
step_logs=build/ci-logs
mkdir -p $step_logs
source scripts/steps.sh

step model python3 -m pytest -q tests/model
step cases python3 tests/cases/generate.py --check
step function signoff run signoff/pvm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function
step xcheck make xcheck
step flow make ci-flow THREADS=8

finish ci
