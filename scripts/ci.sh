#!/bin/bash
# runs every CI step, prints one result line, and fails if any step failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci-logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci-logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass in $((SECONDS - start)) s: $(grep -v '^\s*$' "build/ci-logs/$name.log" | tail -n 1)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL in $((SECONDS - start)) s, last lines of build/ci-logs/$name.log:"
    tail -n 30 "build/ci-logs/$name.log" | sed 's/^/    /'
  fi
}

step model python3 -m pytest -q tests/model
step cases python3 tests/cases/generate.py --check
step function signoff run signoff/pvm.toml --only lock,design,bench,mutants -j 8 --out build/signoff/function
step xcheck make xcheck
step flow make ci-flow THREADS=8

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
