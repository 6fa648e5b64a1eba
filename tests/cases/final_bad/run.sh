#!/bin/bash
# Bad inputs for scripts/final_checks.tcl, each of which every check listed for it must fail
#
#   tests/cases/final_bad/run.sh OUTPUT_FOLDER

set -eo pipefail
cases=$(cd "$(dirname "$0")" && pwd)
checks=$cases/../../../scripts/final_checks.tcl
out=${1:?output folder}
mkdir -p "$out"

declare -A expected=(
  [partition]="routed utilization slvt read_depth scan_chains lockup_latches pins orientation macro_clock_lead"
  [top]="routed scan_chains chain_count lockup_latches pins orientation keep_out_cells keep_out_wires keep_out_grid macro_clock_lead hold_buffers"
  [no_sdc]="macro_clock_lead"
  [missing]="database"
)

for design in partition top; do
  CASE_DEF=$cases/$design.def CASE_DB=$out/$design.odb \
    openroad -no_init -exit -threads 1 "$cases/build.tcl" > "$out/build_$design.log" 2>&1
done

run() {
  local name=$1
  shift
  if env "$@" openroad -no_init -exit -threads 1 "$checks" > "$out/$name.log" 2>&1; then
    echo "case $name passed the checks"
    exit 1
  fi
  for check in ${expected[$name]}; do
    grep -q "^FAIL $check:" "$out/$name.log" || { echo "case $name not caught by $check"; exit 1; }
  done
}

run partition CHECK_DB="$out/partition.odb" CHECK_SDC="$cases/constraints.sdc"
run top CHECK_DB="$out/top.odb" CHECK_SDC="$cases/constraints.sdc" CHECK_HOLD_BUFFER_LIMIT=0
run no_sdc CHECK_DB="$out/partition.odb" CHECK_SDC="$out/missing.sdc"
run missing CHECK_DB="$out/missing.odb"
echo "final check cases: every bad input was reported"
