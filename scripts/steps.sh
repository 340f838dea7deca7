# step NAME COMMAND...: runs one step into build/LOGS/NAME.log and counts it
# finish LABEL: prints the result line and fails if any step failed
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$step_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass in $((SECONDS - start)) s: $(grep -v '^\s*$' "$step_logs/$name.log" | tail -n 1)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL in $((SECONDS - start)) s, last lines of $step_logs/$name.log:"
    tail -n 30 "$step_logs/$name.log" | sed 's/^/    /'
  fi
}

finish() {
  echo "failed steps: ${failures[*]:-none}"
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
