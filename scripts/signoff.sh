#!/usr/bin/env bash
# the block from a clean checkout to GDS and hand-off views, then the sign-off command and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
missed=""

step() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (log $logs/$name.log)"
    tail -15 "$logs/$name.log"
    failed=$((failed + 1))
    missed="$missed $name"
  fi
}

# layout; nothing below can run without it
if ! make finish handoff > "$logs/flow.log" 2>&1; then
  tail -40 "$logs/flow.log"
  echo "signoff: FAIL, the flow stopped (log $logs/flow.log)"
  exit 1
fi
echo "PASS  flow"

# the stricter antenna deck on one core beside the sign-off command, about 35 minutes a GDS
{
  make antenna-strict > "$logs/antenna-strict.log" 2>&1
  echo $? > "$logs/antenna-strict.rc"
  make antenna-strict-fails > "$logs/antenna-strict-fails.log" 2>&1
  echo $? > "$logs/antenna-strict-fails.rc"
} &
strict=$!

step signoff signoff run signoff/bpp.toml -j 8 --record --out build/signoff/bpp
grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF) |^ +(fail|note)' "$logs/signoff.log"
step clock-check make clock-check
step clock-check-fails make clock-check-fails
step check-cells make check-cells
step check-cells-fails make check-cells-fails
step check-floorplan make check-floorplan
step check-floorplan-fails make check-floorplan-fails
step spare-cells-fails make spare-cells-fails
step scan-sim make scan-sim
step scan-sim-fails make scan-sim-fails
step four-state-sim make four-state-sim
step four-state-sim-final make four-state-sim FOUR_STATE_NETLIST=build/flow/6_final.v
step four-state-sim-fails make four-state-sim-fails
step abstract-check make abstract-check
step abstract-check-fails make abstract-check-fails
step readout-rate make readout-rate
step readout-rate-fails make readout-rate-fails

wait $strict
for name in antenna-strict antenna-strict-fails; do
  if [ "$(cat "$logs/$name.rc" 2>/dev/null)" = 0 ]; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (log $logs/$name.log)"
    tail -15 "$logs/$name.log"
    failed=$((failed + 1))
    missed="$missed $name"
  fi
done

echo "$passed passed, $failed failed:$missed"
[ "$failed" -eq 0 ]
