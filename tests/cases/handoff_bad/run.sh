#!/bin/bash
# Bad inputs for the hand-off's constraint and parasitics checks, each of which must fail
#
#   tests/cases/handoff_bad/run.sh OUTPUT_FOLDER

set -eo pipefail
cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../../.." && pwd)
scripts=$root/scripts
out=${1:?output folder}
rm -rf "$out"
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Libraries and parasitics of the small design
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for group in AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
             SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
  libs="$libs $lib_dir/asap7sc7p5t_$group"
done

spef() {
  local design=$1
  cat <<HEADER
*SPEF "IEEE 1481-1998"
*DESIGN "$design"
*DATE "none"
*VENDOR "none"
*PROGRAM "tests/cases/handoff_bad/run.sh"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
clk I
rst_n I
d I
q O
HEADER
  # net: driver and loads, each as a SPEF connection
  while read -r net pins; do
    set -- $pins
    echo
    echo "*D_NET $net $(( $# * 2 )).0"
    echo "*CONN"
    for pin in "$@"; do
      echo "$pin"
    done | sed -e 's/^port:\(.*\):\([IO]\)$/*P \1 \2/' -e 's/^\([^*].*\):\([IO]\)$/*I \1 \2/'
    echo "*CAP"
    local index=0
    for pin in "$@"; do
      index=$((index + 1))
      echo "$index $(echo "$pin" | sed -e 's/^port://' -e 's/:[IO]$//') 2.0"
    done
    echo "*RES"
    local first
    first=$(echo "$1" | sed -e 's/^port://' -e 's/:[IO]$//')
    index=0
    shift
    for pin in "$@"; do
      index=$((index + 1))
      echo "$index $first $(echo "$pin" | sed -e 's/^port://' -e 's/:[IO]$//') 0.02"
    done
    echo "*END"
  done <<NETS
clk port:clk:I clock_buffer:A:I
clk_leaf clock_buffer:Y:O first_flop:CLK:I second_flop:CLK:I
d port:d:I reset_gate:A:I
rst_n port:rst_n:I reset_gate:B:I
d_gated reset_gate:Y:O first_flop:D:I
first first_flop:QN:O second_flop:D:I
second second_flop:QN:O output_inverter:A:I
q output_inverter:Y:O port:q:O
NETS
}
spef handoff_case > "$out/handoff_case.spef"
spef other_design > "$out/other_design.spef"

common=(HANDOFF_DESIGN=handoff_case HANDOFF_MODE=case HANDOFF_LIBS="$libs" HANDOFF_NETLIST=$cases/handoff_case.v
        HANDOFF_ROOT=$root HANDOFF_UNANNOTATED_LIMIT=0 HANDOFF_TOLERANCE=0.5)

# NAME EXPECTED SCRIPT VARIABLES...: the session must fail and print the expected message.
expect_failure() {
  local name=$1 expected=$2 script=$3
  shift 3
  if env "${common[@]}" "$@" sta -no_init -no_splash -threads 1 -exit "$scripts/$script" > "$out/$name.log" 2>&1; then
    echo "case $name passed the check"
    exit 1
  fi
  grep -q "$expected" "$out/$name.log" || { echo "case $name failed without '$expected', see $out/$name.log"; exit 1; }
  echo "case $name: failed as expected ($expected)"
}

# Good constraints, which must pass both steps
env "${common[@]}" HANDOFF_SPEF="$out/handoff_case.spef" HANDOFF_SOURCE_SDC=tests/cases/handoff_bad/source.sdc \
  HANDOFF_FIGURES="$out/source.figures" HANDOFF_SDC="$out/written.sdc" \
  sta -no_init -no_splash -threads 1 -exit "$scripts/handoff_sdc.tcl" > "$out/written.log" 2>&1 ||
  { echo "the good constraints were not written, see $out/written.log"; exit 1; }
env "${common[@]}" HANDOFF_SPEF="$out/handoff_case.spef $out/handoff_case.spef" HANDOFF_SDC="$out/written.sdc" \
  HANDOFF_FIGURES="$out/source.figures" \
  sta -no_init -no_splash -threads 1 -exit "$scripts/handoff_reload.tcl" > "$out/reload.log" 2>&1 ||
  { echo "the good written constraints did not reload, see $out/reload.log"; exit 1; }
grep -q -- "-reference_pin" "$out/written.sdc" && { echo "a reference pin is left in $out/written.sdc"; exit 1; }
echo "good constraints: written and reloaded with the same slack"

# A port delay 1 ps off the resolved one
awk '!done && /^set_input_delay .* -max / { $2 = sprintf("%.4f", $2 + 1); done = 1 } { print }' \
  "$out/written.sdc" > "$out/shifted.sdc"
expect_failure shifted "more than 0.5 ps apart" handoff_reload.tcl \
  HANDOFF_SPEF="$out/handoff_case.spef" HANDOFF_SDC="$out/shifted.sdc" HANDOFF_FIGURES="$out/source.figures"

# A port that the netlist lacks
expect_failure unmatched "read_sdc .*Warning" handoff_reload.tcl \
  HANDOFF_SPEF="$out/handoff_case.spef" HANDOFF_SDC="$cases/unmatched.sdc" HANDOFF_FIGURES="$out/source.figures"

# A corner's SPEF of another design, and one missing
expect_failure foreign_spef "does not name handoff_case" handoff_reload.tcl \
  HANDOFF_SPEF="$out/handoff_case.spef $out/other_design.spef" HANDOFF_SDC="$out/written.sdc" \
  HANDOFF_FIGURES="$out/source.figures"
expect_failure missing_spef "SPEF .*missing.spef is missing" handoff_reload.tcl \
  HANDOFF_SPEF="$out/handoff_case.spef $out/missing.spef" HANDOFF_SDC="$out/written.sdc" \
  HANDOFF_FIGURES="$out/source.figures"

# An exception without a written reason
expect_failure no_reason "has no written reason" handoff_sdc.tcl \
  HANDOFF_SPEF="$out/handoff_case.spef" HANDOFF_SOURCE_SDC=tests/cases/handoff_bad/no_reason.sdc \
  HANDOFF_FIGURES="$out/no_reason.figures" HANDOFF_SDC="$out/no_reason.sdc"

echo "hand-off cases: every bad input was reported"
