#!/usr/bin/env bash
# Four-state reset simulation of trona_dpd or dpd_phase in Icarus, on the RTL or on netlists
# Usage: tests/gatesim/reset_x.sh [--level trona_dpd|dpd_phase] [--replace FILE]... [NETLIST...]
# Without a NETLIST the RTL of design.json is simulated, with each --replace FILE standing in
# for the RTL file of the same name.

set -u
GATESIM_HOME=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$GATESIM_HOME/../.." && pwd)
. "$GATESIM_HOME/common.sh"
check_name=RESET-X

level=
replacements=()

# Options
option() {
  case "$1" in
    --level)
      level=$2
      ;;
    --replace)
      [ -f "$2" ] || fail "--replace needs an existing file"
      replacements+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")")
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
}
read_arguments "$@"

prepare_run reset 1800

# Design files
[ ${#sources[@]} -eq 0 ] || [ ${#replacements[@]} -eq 0 ] || fail "--replace applies to the RTL only"
design_files "$work/netlists" "${replacements[@]}"
if [ "$kind" = rtl ]; then
  [ ${#replacements[@]} -eq 0 ] || kind=rtl_replaced
  level=${level:-trona_dpd}
elif [ -z "$level" ]; then
  if grep -q -E '^\s*module\s+trona_dpd\b' "${designs[@]}"; then
    level=trona_dpd
  else
    level=dpd_phase
  fi
fi
case "$level" in
  trona_dpd) define= ;;
  dpd_phase) define=-DGATESIM_PHASE ;;
  *) fail "unknown level $level" ;;
esac
grep -q -E "^\s*module\s+$level\b" "${designs[@]}" || fail "no file defines module $level"
run=$work/${kind}_$level
mkdir -p "$run"

# Build and run
compile_bench "$run/reset.vvp" $define -s reset_tb "$GATESIM_HOME/reset_tb.sv"
simulate "$level, $kind" "$run/reset.vvp" ${GATESIM_RESET_NS:+"+reset_ns=$GATESIM_RESET_NS"} \
  ${GATESIM_CHECK_NS:+"+check_ns=$GATESIM_CHECK_NS"}
result=$(grep -E '^RESULT [0-9]+ unknown' "$run/sim.log")
[ -n "$result" ] || fail "simulation did not finish, see $run/sim.log"

grep -E '^(INFO|ERROR|CONTROL|DATA) ' "$run/sim.log"
set -- $result
if [ "$2" -ne 0 ]; then
  echo "RESET-X FAIL"
  exit 1
fi
if grep -q -E '^CONTROL .* unknown at the end' "$run/sim.log"; then
  echo "RESET-X FAIL"
  exit 1
fi
echo "RESET-X PASS"
