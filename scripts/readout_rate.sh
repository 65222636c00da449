#!/usr/bin/env bash
set -uo pipefail
simulator=$1
log=$2
every=$3
shift 3

fail() {
  echo "readout-rate: FAIL every $every: $*"
  exit 1
}

[[ $every =~ ^[1-9][0-9]*$ ]] || fail "not a whole number of cycles"
[ -x "$simulator" ] || fail "no simulator $simulator"
command -v timeout > /dev/null || fail "timeout not found"
mkdir -p "$(dirname "$log")"

# the first pass sends no beats, so only the second can stretch, to one beat every N cycles
bound=$(( 1024 * (every + 1) ))
reference=$(( 2048 * every ))

start=$(date +%s)
timeout "${TIMEOUT:-1200}" "$simulator" +ready_every="$every" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -eq 0 ] || fail "simulator ended with status $status, log $log"

# the bench's own verdict, then the harness's
grep -q '^BENCH PASS$' "$log" || fail "no BENCH PASS in $log: $(grep -m1 'BENCH FAIL' "$log")"
summary=$(grep -E '^READOUT_RATE (PASS|FAIL) [0-9nm]' "$log" | tail -1)
[ -n "$summary" ] || fail "no READOUT_RATE line in $log"
figure() {
  sed -n "s/^FIGURE $1 //p" "$log" | tail -1
}
cycles=$(figure readout_rate_cycles)
gap=$(figure readout_rate_beat_gap)
latency=$(figure readout_rate_read_to_beat)
harness_bound=$(figure readout_rate_bound)
if [ -n "$cycles" ] && [ -n "$gap" ] && [ -n "$latency" ]; then
  echo "readout-rate: every $every: READOUT_CYCLES ${cycles% *} to ${cycles#* }, bound $bound, 2048 x N $reference," \
    "beats ${gap% *} to ${gap#* } cycles apart, read to beat ${latency% *}, $seconds s"
fi
grep 'READOUT_RATE FAIL tile' "$log" | head -2
if grep -q 'FAIL' "$log"; then
  fail "$summary"
fi
[ -n "$cycles" ] && [ -n "$gap" ] && [ -n "$latency" ] || fail "figures missing from $log"

# the harness's verdict checked against the figures
[ "$harness_bound" = "$bound" ] || fail "harness bound '$harness_bound', $bound expected"
[ "${cycles#* }" -le "$bound" ] || fail "READOUT_CYCLES up to ${cycles#* } over the bound $bound"
if [ "$every" -eq 1 ]; then
  [ "$cycles" = "2048 2048" ] || fail "READOUT_CYCLES $cycles with m_axis_tready held high, exactly 2048 required"
  [ "$gap" = "1 1" ] || fail "beats $gap cycles apart with m_axis_tready held high, one a cycle required"
fi
echo "readout-rate: PASS every $every"
