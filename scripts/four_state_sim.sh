#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four-state-sim: FAIL $*"
  exit 1
}

rtl=0
if [ "${1:-}" = "--rtl" ]; then
  rtl=1
  shift
  design=rtl
else
  design=${1:-}
  shift
fi
out=${1:-}
cycles=${2:-640}
[ -n "$design" ] && [ -n "$out" ] || fail "usage: four_state_sim.sh NETLIST|--rtl OUT_DIR [CYCLES]"

IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
TIMEOUT=${TIMEOUT:-600}
PYTHON=${PYTHON:-python3}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
bench=tb/reset_x_tb.v

for tool in "$IVERILOG" "$VVP" timeout "$PYTHON"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$bench" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# design sources
if [ "$rtl" -eq 1 ]; then
  sources=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "no RTL list in design.json"
  includes="-Irtl"
  label=RTL
else
  [ -f "$design" ] || fail "missing $design"
  sources=$design
  includes=
  label=$(basename "$design")
fi
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
done

# memory models and the modules they build on
macros=""
for macro in $(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' $sources | sort -u); do
  file=$kit/sg13g2_sram/verilog/$macro.v
  [ -f "$file" ] || fail "no model of $macro"
  macros="$macros $file"
  for core in $(grep -o 'SRAM_[A-Za-z0-9_]*' "$file" | sort -u); do
    model=$(grep -l "^module $core\b" "$kit"/sg13g2_sram/verilog/*.v | head -1)
    [ -n "$model" ] || fail "no model of $core"
    macros="$macros $model"
  done
done
macros=$(echo $macros | tr ' ' '\n' | sort -u | tr '\n' ' ')

# the kit's flops update Q in the same time step as the clock, so flops behind a clock gate
# would take the new value of an ungated neighbour; a run-time copy gives Q and Q_N 100 ps
mkdir -p "$out"
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/cells.v"
grep -q 'buf #0.1 (Q,' "$out/cells.v" || fail "no flop output found to delay in the cell models"

# build and run
start=$(date +%s)
timeout "$TIMEOUT" "$IVERILOG" -g2012 -DFUNCTIONAL $includes -s reset_x_tb -o "$out/sim" "$bench" $sources \
  "$out/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $macros > "$out/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "$label: iverilog time-out after $TIMEOUT s"
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: ifnone\|Extra digits' "$out/compile.log" | head -10
  fail "$label: iverilog did not compile, log in $out/compile.log"
fi
timeout "$TIMEOUT" "$VVP" -n "$out/sim" +cycles="$cycles" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(release|unknown|outputs|four-state):' "$out/run.log"
[ "$status" -eq 124 ] && fail "$label: vvp time-out after $TIMEOUT s"
[ "$status" -eq 0 ] || fail "$label: vvp ended with $status, log in $out/run.log"

summary=$(grep '^four-state:' "$out/run.log") || fail "$label: the bench did not finish, log in $out/run.log"
unknown=$(echo "$summary" | sed -E 's/.* ([0-9]+) unknown$/\1/')
if [ "$unknown" != 0 ] || grep -q '^unknown:' "$out/run.log"; then
  signals=$(grep '^unknown:' "$out/run.log" | awk '{print $2}' | sort -u | tr '\n' ' ')
  fail "$label: $unknown unknown samples on ${signals% }"
fi
echo "four-state-sim: PASS $label, no control output unknown in $cycles clk cycles after reset release ($seconds s)"
