#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${DESIGN:-pvm}
override=""
limit=120

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --rtl-override) override=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) fail "unknown argument $1 (options: --design NAME, --rtl-override DIR, --timeout SECONDS)" ;;
  esac
done

# pvm is described by design.json, every other block by design_NAME.json
if [ "$design" = pvm ]; then
  description=$root/design.json
else
  description=$root/design_$design.json
fi
[ -f "$description" ] || fail "no $description for the block $design"
build=${XCHECK_BUILD_DIR:-$root/build/xcheck/$design}

for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
echo "xcheck: $design, $(iverilog -V 2>/dev/null | head -n 1)"
[ -z "$override" ] || [ -d "$override" ] || fail "no directory $override"

# sources in design order, a file of the override directory replacing its namesake
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description") \
  || fail "cannot read the file list of $description"
sources=()
for file in $files; do
  if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
    echo "xcheck: $file taken from $override"
    sources+=("$override/$(basename "$file")")
  else
    [ -f "$root/$file" ] || fail "design file $file missing"
    sources+=("$root/$file")
  fi
done

# include folders, the override directory first
includes=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["inc"]))' "$description") \
  || fail "cannot read the include folders of $description"
options=()
[ -z "$override" ] || options+=("-I" "$override")
for folder in $includes; do
  options+=("-I" "$root/$folder")
done

# the bench's defines choose the block that the four-state bench instantiates
defines=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$description") \
  || fail "cannot read the bench defines of $description"
for define in $defines; do
  options+=("-D$define")
done

models=("$root"/models/*.sv)
bench=("$root/tests/xcheck/ICGx1_ASAP7_75t_R.sv" "$root/tests/xcheck/pvm_xcheck_tb.sv")
for file in "${models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

mkdir -p "$build"
log=$build/xcheck.log
: >"$log"

# compile
# Icarus approximates the sensitivity of always_comb blocks with constant
# part selects and says "sorry" for each. That does not change the result.
if ! iverilog -g2012 -o "$build/xcheck.vvp" -s pvm_xcheck_tb "${options[@]}" \
     "${bench[@]}" "${models[@]}" "${sources[@]}" >"$build/compile.log" 2>&1; then
  cat "$build/compile.log" >&2
  fail "Icarus could not compile the design, see the lines above"
fi
cat "$build/compile.log" >>"$log"
unsupported=$(grep -c 'sorry:' "$build/compile.log")
other=$(grep 'sorry:' "$build/compile.log" | grep -vc 'constant selects in always_\* processes')
if [ "$other" -gt 0 ]; then
  grep 'sorry:' "$build/compile.log" | grep -v 'constant selects in always_\* processes' >&2
  fail "Icarus does not support the constructs above"
fi
echo "xcheck: compiled, $unsupported sensitivity approximations"

# simulate
start=$(date +%s)
timeout "$limit" vvp -n "$build/xcheck.vvp" >>"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^xcheck' "$log"
if [ $status -eq 124 ]; then
  fail "simulation stopped after the time-out of $limit s"
elif [ $status -ne 0 ]; then
  tail -n 20 "$log" >&2
  fail "vvp ended with status $status"
fi
grep -q '^xcheck: pass$' "$log" || fail "unknown values or wrong reset values, see $log"
echo "xcheck: $design PASS in $seconds s (log $log)"
