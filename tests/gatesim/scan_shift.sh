#!/usr/bin/env bash
# Scan shift through every chain of a dpd_phase or trona_dpd gate netlist, in Icarus
# Usage: tests/gatesim/scan_shift.sh [--phase-lengths LOG|LIST] [--top-lengths LOG|LIST] NETLIST...
# A NETLIST is a .v file or an .odb database. The top needs the partition's netlist as well.

set -u
GATESIM_HOME=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$GATESIM_HOME/../.." && pwd)
. "$GATESIM_HOME/common.sh"
check_name=SCAN

phase_lengths=
top_lengths=
sources=()
while [ $# -gt 0 ]; do
  case "$1" in
    --phase-lengths)
      phase_lengths=${2:-}
      shift 2 || fail "--phase-lengths needs a value"
      ;;
    --top-lengths)
      top_lengths=${2:-}
      shift 2 || fail "--top-lengths needs a value"
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      sources+=("$1")
      shift
      ;;
  esac
done
[ ${#sources[@]} -gt 0 ] || fail "no netlist given"

require_tools iverilog vvp timeout
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

work=${GATESIM_WORK:-$ROOT/build/gatesim}/scan
mkdir -p "$work"
limit=${GATESIM_TIMEOUT:-1800}
max_length=600
spread_percent=10

# Netlists and level
netlists=()
for source in "${sources[@]}"; do
  netlist=$(netlist_of "$source" "$work/netlists") || { echo "$netlist"; exit 1; }
  netlists+=("$netlist")
done
defines() {
  grep -l -E "^\s*module\s+$1\b" "${netlists[@]}" 2>/dev/null | head -n 1
}
[ -n "$(defines dpd_phase)" ] || fail "no netlist defines module dpd_phase"

# Chain counts from the netlists' test_si ports
chains_of() {
  local top
  top=$(awk -v module="$1" '$1 == "module" { inside = ($2 == module) }
    inside && $1 == "input" && $NF ~ /^test_si;?$/ { print $2; exit }' "$(defines "$1")" \
    | sed -n 's/^\[\([0-9]*\):0\]$/\1/p')
  [ -n "$top" ] && echo $((top + 1))
}
phase_chains=$(chains_of dpd_phase) || fail "no test_si bus on module dpd_phase"
if [ -n "$(defines trona_dpd)" ]; then
  level=trona_dpd
  chains=$(chains_of trona_dpd) || fail "no test_si bus on module trona_dpd"
  top_chains=$((chains - 4 * phase_chains))
  define=-DGATESIM_TOP
else
  level=dpd_phase
  chains=$phase_chains
  define=
fi
run=$work/$level
mkdir -p "$run"

# Expected lengths from the flow's stitching log or a comma-separated list, last run wins
lengths_of() {
  local given=$1
  if [ -f "$given" ]; then
    grep -oE 'scan_stitch: chain [0-9]+ (holds|has) [0-9]+ flops' "$given" \
      | awk '{length_of[$3] = $5} END {for (chain = 0; chain in length_of; chain++) printf "%s%s", (chain ? "," : ""), length_of[chain]}'
  else
    echo "$given"
  fi
}
expected=()
if [ -n "$phase_lengths" ]; then
  IFS=, read -r -a phase_expected <<< "$(lengths_of "$phase_lengths")"
  [ ${#phase_expected[@]} -eq "$phase_chains" ] || fail "--phase-lengths gives ${#phase_expected[@]} chains, not $phase_chains"
  if [ "$level" = dpd_phase ]; then
    expected=("${phase_expected[@]}")
  else
    for chain in $(seq "$top_chains" $((chains - 1))); do
      expected[chain]=${phase_expected[$(( (chain - top_chains) % phase_chains ))]}
    done
  fi
fi
if [ -n "$top_lengths" ]; then
  [ "$level" = trona_dpd ] || fail "--top-lengths given for a dpd_phase netlist"
  IFS=, read -r -a top_expected <<< "$(lengths_of "$top_lengths")"
  [ ${#top_expected[@]} -eq "$top_chains" ] || fail "--top-lengths gives ${#top_expected[@]} chains, not $top_chains"
  for chain in $(seq 0 $((top_chains - 1))); do
    expected[chain]=${top_expected[chain]}
  done
fi

# Build and run
prepare_cells "$run/cells"
models="$ROOT/tb/models/fakeregfile_64x64.sv $ROOT/tb/models/fakeram_256x64.sv $ROOT/tb/models/fakeram_256x128.sv"
started=$SECONDS
if ! iverilog -g2012 $define -Pscan_tb.CHAINS=$chains -s scan_tb -o "$run/scan.vvp" "$GATESIM_HOME/scan_tb.sv" \
     "$run/cells/cells_R.v" "$run/cells/cells_L.v" "$run/cells/cells_SL.v" $models \
     "${netlists[@]}" > "$run/compile.log" 2>&1; then
  tail -n 20 "$run/compile.log"
  fail "compile, see $run/compile.log"
fi
compiled=$SECONDS
timeout "$limit" vvp -n "$run/scan.vvp" +cycles=${GATESIM_CYCLES:-1000} > "$run/sim.log" 2>&1
status=$?
echo "$level: ${netlists[*]}"
echo "compile $((compiled - started)) s, simulation $((SECONDS - compiled)) s"
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $run/sim.log"
grep -q '^MEASURED done' "$run/sim.log" || fail "simulation did not finish, see $run/sim.log"

# Verdicts
measured=()
for chain in $(seq 0 $((chains - 1))); do
  line=$(grep -E "^MEASURED chain $chain length" "$run/sim.log")
  [ -n "$line" ] || fail "no result for chain $chain in $run/sim.log"
  measured[chain]=$line
done

shortest=
longest=
for chain in $(seq 0 $((chains - 1))); do
  set -- ${measured[chain]}
  if [ "$5" != none ]; then
    if [ -z "$shortest" ] || [ "$5" -lt "$shortest" ]; then
      shortest=$5
    fi
    if [ -z "$longest" ] || [ "$5" -gt "$longest" ]; then
      longest=$5
    fi
  fi
done

failures=0
printf "%-6s %-7s %-9s %s\n" chain length expected result
for chain in $(seq 0 $((chains - 1))); do
  set -- ${measured[chain]}
  length=$5
  polarity=${6:-}
  reasons=()
  if [ "$length" = none ]; then
    reasons+=("input stream not seen at test_so, ${*:6}")
  else
    if [ $((length % 2)) -eq 1 ] && [ "$polarity" != inverted ]; then
      reasons+=("odd length but not inverted")
    fi
    if [ $((length % 2)) -eq 0 ] && [ "$polarity" != direct ]; then
      reasons+=("even length but inverted")
    fi
    if [ "$length" -lt 1 ] || [ "$length" -gt "$max_length" ]; then
      reasons+=("outside 1 to $max_length flops")
    fi
    if [ -n "${expected[chain]:-}" ] && [ "$length" -ne "${expected[chain]}" ]; then
      reasons+=("stitched with ${expected[chain]}")
    fi
  fi
  if [ ${#reasons[@]} -eq 0 ]; then
    verdict=PASS
  else
    verdict="FAIL $(IFS=';'; echo "${reasons[*]}" | sed 's/;/, /g')"
    failures=$((failures + 1))
  fi
  printf "%-6s %-7s %-9s %s\n" "$chain" "$length" "${expected[chain]:--}" "$verdict"
done

# Spread over every chain of this level and, at the top, of its partitions
if [ -z "$shortest" ]; then
  echo "spread: no chain measured, FAIL"
  failures=$((failures + 1))
elif [ $((100 * longest)) -gt $(((100 + spread_percent) * shortest)) ]; then
  echo "spread: $shortest to $longest flops, more than ${spread_percent}% apart, FAIL"
  failures=$((failures + 1))
else
  echo "spread: $shortest to $longest flops, within ${spread_percent}%, PASS"
fi

if [ "$failures" -ne 0 ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
