#!/bin/bash
# Runs the view checks on damaged copies of the views that 'make views'
# wrote, and passes only if every check fails on every damage (and the LEF
# check passes on the undamaged abstract).
#
#   tests/views/faults.sh VIEWS_DIR OUT_DIR
#
# Each damage is written by tests/views/damage.py into a folder of its own
# under OUT_DIR, beside links to the netlist and SPEF. The lines that each
# check printed are kept in OUT_DIR/NAME/check.log. Run from the project's
# root; DESIGN names the block (default pvm) and THREADS sets the timing
# sessions' threads (default 4).
set -u
views=${1:?usage: faults.sh VIEWS_DIR OUT_DIR}
out=${2:?usage: faults.sh VIEWS_DIR OUT_DIR}
views=$(cd "$views" && pwd) || exit 1
export DESIGN=${DESIGN:-pvm}
export THREADS=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out"
failed=0

# folder NAME with links to the views that a check reads and no damage
folder() {
  mkdir -p "$out/$1"
  for file in $DESIGN.v $DESIGN.spef $DESIGN.lef; do
    [ -f "$views/$file" ] || { echo "faults: FAIL no $views/$file"; exit 1; }
    ln -s "$views/$file" "$out/$1/$file"
  done
}

# expect NAME pass|fail COMMAND...: runs the check in folder NAME
expect() {
  local name=$1 want=$2
  shift 2
  VIEWS_DIR="$out/$name" "$@" > "$out/$name/check.log" 2>&1
  local code=$?
  local got=fail
  [ $code -eq 0 ] && got=pass
  local verdict
  verdict=$(grep -E '^(views|lef): (PASS|FAIL)' "$out/$name/check.log" | tail -1)
  if [ -z "$verdict" ]; then
    echo "faults: $name gave no verdict (exit $code)"
    failed=$((failed + 1))
  elif [ $got != $want ]; then
    echo "faults: $name: expected the check to ${want}, it gave: $verdict"
    failed=$((failed + 1))
  else
    echo "faults: $name ok: $verdict"
  fi
}

# named NAME PORT...: run NAME must have failed on a port path of every PORT
# A check that fails on something else, such as a pin slew, would otherwise
# count as having found the damage.
named() {
  local name=$1 port
  shift
  for port in "$@"; do
    if ! grep -E '^views: (setup|hold|max|min) ' "$out/$name/check.log" | grep -qF " $port "; then
      echo "faults: $name: no failed port path of $port"
      failed=$((failed + 1))
    fi
  done
}

damage_lib() {  # NAME CORNER EDIT...
  local name=$1 corner=$2 edit
  shift 2
  folder "$name"
  python3 tests/views/damage.py lib "$views/${DESIGN}_$corner.lib" "$out/$name/${DESIGN}_$corner.lib" "$@" > /dev/null || exit 1
  expect "$name" fail env VIEWS_CORNER=$corner sta -no_init -exit scripts/check_views.tcl
  for edit in "$@"; do
    named "$name" "$(echo "$edit" | cut -d: -f2)"
  done
}

damage_lef() {  # NAME EDIT...
  local name=$1
  shift
  folder "$name"
  rm "$out/$name/$DESIGN.lef"
  python3 tests/views/damage.py lef "$views/$DESIGN.lef" "$out/$name/$DESIGN.lef" "$@" > /dev/null || exit 1
  expect "$name" fail openroad -no_init -exit scripts/check_lef.tcl
}

# the FF model with a setup arc removed, a clock-to-output 20 ps late and a
# hold 10 ps short
damage_lib ff_arcs ff "drop:cr_a_data[7]:setup_rising" \
  "shift:scan_out[3]:rising_edge:cell_rise:20" "shift:apb_psel:hold_rising:rise_constraint:-10"
# the models as write_timing_model wrote them, without the flat port values
for corner in ss ff; do
  folder written_$corner
  cp "$views/${DESIGN}_${corner}_written.lib" "$out/written_$corner/${DESIGN}_$corner.lib" || exit 1
  expect written_$corner fail env VIEWS_CORNER=$corner sta -no_init -exit scripts/check_views.tcl
  if ! grep -qE '^views: (setup|hold|max|min) ' "$out/written_$corner/check.log"; then
    echo "faults: written_$corner: no failed port path"
    failed=$((failed + 1))
  fi
done

folder lef_clean
expect lef_clean pass openroad -no_init -exit scripts/check_lef.tcl
damage_lef lef_missing_pin "drop-pin:apb_psel"
damage_lef lef_pin_on_m4 "layer:cr_a_data[3]:M4"
damage_lef lef_moved_pin "move:irq:0.432"
damage_lef lef_missing_end_strap "drop-strap:VDD"
damage_lef lef_open_m3 "drop-obs:M3"

if [ $failed -eq 0 ]; then
  echo "faults: PASS, every damaged view of $DESIGN failed its check"
else
  echo "faults: FAIL, $failed of the runs above went wrong"
  exit 1
fi
