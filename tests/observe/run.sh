#!/bin/sh
# Observation of the dpd_phase table inputs under stuck-at faults, in Icarus
# Usage: tests/observe/run.sh [SEED]   (run from anywhere, default SEED is 1)

set -u
cd "$(dirname "$0")/../.." || exit 1

work=build/observe
seed=${1:-1}
limit=900

# Tools and kit views
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL: FLOW_HOME is not set"
  exit 1
fi

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources="rtl/dpd_pkg.sv tests/observe/observe_tb.sv $(ls rtl/dpd_phase*.sv | tr "\n" " ")rtl/dpd_table_ram.sv rtl/dpd_clock_gate.sv tb/models/fakeregfile_64x64.sv $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

mkdir -p "$work"
rm -f "$work/observe.vvp" "$work/nets.log" "$work/unobserved.log"

# Build
if ! iverilog -g2012 -o "$work/observe.vvp" -s observe_tb $sources > "$work/compile.log" 2>&1; then
  echo "FAIL: compile, see $work/compile.log"
  exit 1
fi

# Both runs at once, one thread each. The second run is the bad input of this test: it
# forces nets that the observation does not cover (branches beyond the fork to the parity),
# and every one of them must be reported as a failure.
timeout "$limit" vvp -n "$work/observe.vvp" +seed="$seed" > "$work/nets.log" 2>&1 &
nets_job=$!
timeout "$limit" vvp -n "$work/observe.vvp" +seed="$seed" +unobserved > "$work/unobserved.log" 2>&1 &
unobserved_job=$!
wait "$nets_job"
nets_status=$?
wait "$unobserved_job"
unobserved_status=$?

failures=0

# Nets that enter the observation
echo "Nets into the observation, seed $seed:"
grep -E "^(PASS|FAIL) " "$work/nets.log"
nets_total=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/nets.log")
echo "$nets_total"
if [ "$nets_status" -ne 0 ] || ! echo "$nets_total" | grep -qE "^[1-9][0-9]* passed, 0 failed$"; then
  echo "FAIL: fault run (status $nets_status, see $work/nets.log)"
  failures=$((failures + 1))
fi

# Faults the parity cannot see, which must all fail
echo "Faults outside the observation, expected not observed:"
grep -E "^(PASS|FAIL) " "$work/unobserved.log"
unobserved_total=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/unobserved.log")
echo "$unobserved_total"
unobserved_faults=$(grep -c "^FAIL " "$work/unobserved.log")
unobserved_seen=$(grep -c "^PASS " "$work/unobserved.log")
if [ "$unobserved_status" -ne 1 ] || [ "$unobserved_faults" -eq 0 ] || [ "$unobserved_seen" -ne 1 ] \
   || ! grep -q "^PASS control without force" "$work/unobserved.log" \
   || ! echo "$unobserved_total" | grep -qE "^1 passed, $unobserved_faults failed$"; then
  echo "FAIL: a fault outside the observation was not reported (status $unobserved_status, see $work/unobserved.log)"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "OBSERVE FAIL"
  exit 1
fi
echo "OBSERVE PASS"
