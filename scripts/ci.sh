#!/bin/bash
# runs every CI step, prints one result line, and fails if any step failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($(tail -n 1 "build/ci/$name.log"))"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

step model python3 -m pytest -q tests/model
step cases python3 tests/cases/generate.py --check
step function signoff run signoff/pvm.toml --only lock,design,bench,mutants
step flow make ci-flow
step early make ci-early
step floorplan make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
