#!/usr/bin/env bash
# Flat timing of trona_dpd and its four dpd_phase copies in every mode at the slow and fast corners
#
#   scripts/flat_timing.sh [--out DIR] [--phase DIR] [--top DIR] [--views DIR]
#                          [--modes "func shift mbist"] [--corners "slow fast"] [--jobs N]
#                          [--threads N] [--partial]
#
# --phase and --top name each level's results folder, which holds 6_final.v, 6_final.spef and
# 6_final.odb, and --views the partition's timing views, against which the top is timed too. FLAT_PHASE_NETLIST, FLAT_PHASE_SPEF, FLAT_TOP_NETLIST and FLAT_TOP_SPEF name
# single files instead. FLAT_EXTRA_SDC names constraints read after each mode's SDC, for the
# bad cases. --partial times on after a missing or unread SPEF, for development only, and the
# verdict is still FLAT FAIL.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=${FLAT_OUT:-$root/build/flat}
phase_results=${FLAT_PHASE_RESULTS:-$root/build/dpd_phase/results/asap7/dpd_phase/base}
top_results=${FLAT_TOP_RESULTS:-$root/build/trona_dpd/results/asap7/trona_dpd/base}
views=${FLAT_VIEWS:-$root/build/dpd_phase/views}
modes=${FLAT_MODES:-func shift mbist}
corners=${FLAT_CORNERS:-slow fast}
parallel=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
partial=${FLAT_PARTIAL:-0}
timeout=${FLAT_TIMEOUT:-3600}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export ASAP7_USE_VT=${ASAP7_USE_VT:-LVT RVT SLVT}

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --phase) phase_results=$2; shift 2 ;;
    --top) top_results=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --jobs) parallel=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --partial) partial=1; shift ;;
    *) echo "flat_timing.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

if (( parallel * threads > 4 )); then
  echo "flat_timing.sh: $parallel sessions of $threads threads are more than 4 threads" >&2
  exit 2
fi
out=$(mkdir -p "$out" && cd "$out" && pwd)
phase_results=$(realpath -m "$phase_results")
top_results=$(realpath -m "$top_results")
views=$(realpath -m "$views")
report=$out/flat_timing.rpt
summary=$out/flat_timing.tsv
rm -f "$report" "$summary"

# A results folder that lacks the netlist or the SPEF still has the routed database, from which
# the missing file is written into the output folder.
derive() {
  local design=$1 odb=$2 netlist=$3 spef=$4
  mkdir -p "$out/derived"
  echo "flat: writing the missing files of $design from $odb"
  cat > "$out/derived/$design.tcl" <<'EOF'
read_db $::env(DERIVE_ODB)

# Fill, tap and other cells without signal pins stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
if {![file exists $::env(DERIVE_NETLIST)]} {
  write_verilog -remove_cells $physical $::env(DERIVE_NETLIST)
}

if {![file exists $::env(DERIVE_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(DERIVE_SPEF)
}
EOF
  DERIVE_ODB=$odb DERIVE_NETLIST=$netlist DERIVE_SPEF=$spef \
    RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
    openroad -no_init -exit -threads "$threads" "$out/derived/$design.tcl" > "$out/derived/$design.log" 2>&1 ||
    echo "flat: openroad could not write the files of $design, see $out/derived/$design.log"
}

# inputs DESIGN RESULTS NETLIST SPEF: the netlist and SPEF to read, one a line. Files named on
# their own are used as they are.
inputs() {
  local design=$1 results=$2 netlist=$3 spef=$4
  if [ -z "$netlist$spef" ]; then
    netlist=$results/6_final.v
    spef=$results/6_final.spef
    if [ -f "$results/6_final.odb" ] && { [ ! -f "$netlist" ] || [ ! -f "$spef" ]; }; then
      [ -f "$netlist" ] || netlist=$out/derived/$design.v
      [ -f "$spef" ] || spef=$out/derived/$design.spef
      derive "$design" "$results/6_final.odb" "$netlist" "$spef" >&2
    fi
  fi
  realpath -m "${netlist:-$results/6_final.v}"
  realpath -m "${spef:-$results/6_final.spef}"
}

# session CORNER MODE [views]
session() {
  local corner=$1 mode=$2 level=${3:-flat}
  local dir=$out/${corner}_$mode
  local begun=$SECONDS status=0
  if [ "$level" = views ]; then
    dir=$out/views/${corner}_$mode
  fi
  rm -rf "$dir"
  mkdir -p "$dir"
  FLAT_LEVEL=$level FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SESSION=$dir FLAT_SDC=constraints/trona_dpd/$mode.sdc \
    timeout "$timeout" sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" \
    > "$dir/session.log" 2>&1 || status=$?
  echo "$status" > "$dir/exit"
  echo "flat: $corner $mode ($level) ended with status $status after $((SECONDS - begun)) s"
}

main() {
  local began=$SECONDS failed=0

  # Inputs
  { read -r phase_netlist; read -r phase_spef; } < <(inputs dpd_phase "$phase_results" \
    "${FLAT_PHASE_NETLIST:-}" "${FLAT_PHASE_SPEF:-}")
  { read -r top_netlist; read -r top_spef; } < <(inputs trona_dpd "$top_results" \
    "${FLAT_TOP_NETLIST:-}" "${FLAT_TOP_SPEF:-}")
  for file in "$phase_netlist" "$phase_spef" "$top_netlist" "$top_spef"; do
    if [ -f "$file" ]; then
      echo "flat: input $file, $(stat -L -c '%s bytes, %y' "$file")"
    else
      echo "flat: input $file is missing"
    fi
  done

  # Clock gate views
  #
  # The kit's ICG cells carry the rising CLK to GCLK arc only in an unconditional timing group
  # beside two conditional ones. This OpenSTA drops that group once one condition is held
  # true, as test_se does in shift, and every register behind a gate then loses its rising
  # clock and goes untimed. The sessions read a copy of the SEQ files without the conditions in
  # the GCLK pin groups, so both edges pass in every mode.
  local gate_libs=$out/liberty
  mkdir -p "$gate_libs"
  for process in SS FF; do
    for vt in $ASAP7_USE_VT; do
      local name=asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
      local kit=$FLOW_HOME/platforms/asap7/lib/NLDM/$name
      if [ ! -f "$kit" ]; then
        echo "FLAT ERROR: Liberty $kit is missing"
        failed=1
        continue
      fi
      awk '/^ *cell \(/ { gate = /ICG/ }
           gate && /^ *pin \(/ { clock_out = /pin \(GCLK\)/ }
           !(gate && clock_out && /^ *(when|sdf_cond) :/)' "$kit" > "$gate_libs/$name"
      if (( $(wc -l < "$kit") == $(wc -l < "$gate_libs/$name") )); then
        echo "FLAT ERROR: no clock gate condition found in $kit"
        failed=1
      fi
    done
  done

  # Sessions, one for each corner and mode
  export FLAT_ROOT=$root FLAT_PARTIAL=$partial FLAT_GATE_LIBS=$gate_libs
  export FLAT_EXTRA_SDC=${FLAT_EXTRA_SDC:+$(realpath -m "$FLAT_EXTRA_SDC")}
  export FLAT_PHASE_NETLIST=$phase_netlist FLAT_PHASE_SPEF=$phase_spef
  export FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef
  export FLAT_INSTANCES=${FLAT_INSTANCES:-u_phase0 u_phase1 u_phase2 u_phase3}
  export FLAT_VIEWS=$views
  export FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-10}
  export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
  for corner in $corners; do
    for mode in $modes; do
      while (( $(jobs -rp | wc -l) >= parallel )); do
        wait -n || true
      done
      session "$corner" "$mode" &
    done
  done
  for corner in $corners; do
    for mode in $modes; do
      while (( $(jobs -rp | wc -l) >= parallel )); do
        wait -n || true
      done
      session "$corner" "$mode" views &
    done
  done
  wait

  # Summary
  printf 'mode\tcorner\tcheck\tscope\twns_ps\ttns_ps\tfailing\tstartpoint\tendpoint\n' > "$summary"
  for corner in $corners; do
    for mode in $modes; do
      local dir=$out/${corner}_$mode
      local status
      status=$(cat "$dir/exit")
      if [ -s "$dir/faults.txt" ]; then
        awk -v label="$mode $corner" '!seen[$0]++ { print "FLAT ERROR " label ": " $0 }' "$dir/faults.txt"
        failed=1
      fi
      if [ "$status" != 0 ]; then
        echo "FLAT ERROR $mode $corner: sta ended with status $status, see $dir/session.log"
        grep -m3 '^Error' "$dir/session.log" || true
        failed=1
      fi
      if [ -f "$dir/session.tsv" ]; then
        cat "$dir/session.tsv" >> "$summary"
      elif [ ! -s "$dir/faults.txt" ] && [ "$status" = 0 ]; then
        echo "FLAT ERROR $mode $corner: the session ended without figures, see $dir/session.log"
        failed=1
      fi
    done
  done
  if awk -F'\t' 'NR > 1 && $5 != "none" && $5 < 0 { found = 1 } END { exit !found }' "$summary"; then
    echo "FLAT ERROR: negative slack, see the table"
    failed=1
  fi

  # Table
  echo
  echo "Slack in ps. The boundary columns count the paths through the partitions' ports."
  awk -F'\t' '
    BEGIN { row = "%-6s %-6s %-5s %9s %11s %7s %9s %7s %9s %9s %9s %9s\n" }
    NR == 1 { next }
    {
      key = $1 "\t" $2 "\t" $3
      if (!(key in seen)) { seen[key] = 1; order[++count] = key }
      wns[key, $4] = $5; tns[key, $4] = $6; failing[key, $4] = $7
    }
    END {
      printf row, "mode", "corner", "check", "WNS", "TNS", "failing", "boundary", "failing",
        "u_phase0", "u_phase1", "u_phase2", "u_phase3"
      for (i = 1; i <= count; i++) {
        key = order[i]
        split(key, part, "\t")
        printf row, part[1], part[2], part[3], wns[key, "all"], tns[key, "all"], failing[key, "all"],
          wns[key, "boundary"], failing[key, "boundary"],
          wns[key, "u_phase0"], wns[key, "u_phase1"], wns[key, "u_phase2"], wns[key, "u_phase3"]
      }
    }' "$summary"

  # Boundary of each copy
  local boundary=$out/boundary.csv
  echo "mode,corner,copy,check,direction,slack_ps,startpoint,endpoint" > "$boundary"
  for corner in $corners; do
    for mode in $modes; do
      if [ -f "$out/${corner}_$mode/boundary.tsv" ]; then
        tr '\t' ',' < "$out/${corner}_$mode/boundary.tsv" >> "$boundary"
      fi
    done
  done
  echo
  echo "Worst boundary slack in ps of each copy, into its registers (in) and out of them (out)."
  awk -F, -v copies="$FLAT_INSTANCES" -v modes="$modes" -v corners="$corners" '
    BEGIN { row = "%-9s %-6s %-6s %9s %9s %9s %9s\n" }
    NR == 1 { next }
    NF != 8 || $6 !~ /^-?[0-9]+\.[0-9]$/ {
      errors[++count] = "boundary row not understood: " $0
      next
    }
    { slack[$3, $1, $2, $4, $5] = $6 }
    END {
      printf row, "copy", "mode", "corner", "setup in", "setup out", "hold in", "hold out"
      split(copies, copy, " ")
      split(modes, mode, " ")
      split(corners, corner, " ")
      for (c = 1; c in copy; c++) {
        for (k = 1; k in corner; k++) {
          for (m = 1; m in mode; m++) {
            n = 0
            for (check = 1; check <= 2; check++) {
              for (direction = 1; direction <= 2; direction++) {
                key = copy[c] SUBSEP mode[m] SUBSEP corner[k] SUBSEP \
                  (check == 1 ? "setup" : "hold") SUBSEP (direction == 1 ? "in" : "out")
                cell[++n] = (key in slack) ? slack[key] : "-"
                if (!(key in slack)) {
                  errors[++count] = sprintf("no boundary figure for %s %s %s %s %s", copy[c], mode[m],
                    corner[k], check == 1 ? "setup" : "hold", direction == 1 ? "in" : "out")
                }
              }
            }
            printf row, copy[c], mode[m], corner[k], cell[1], cell[2], cell[3], cell[4]
          }
        }
      }
      for (i = 1; i <= count; i++) {
        print "FLAT ERROR: " errors[i]
      }
      exit count > 0
    }' "$boundary" || failed=1

  # Views against flat timing
  #
  # The difference is the flat slack less the slack on the views at each partition pin, so a
  # negative figure means that the views read better than flat timing. Hold at the fast corner
  # and setup at the slow one are judged. The views carry one clock-to-output delay, the early
  # one in the fast view and the late one in the slow view, so setup out of a copy at the fast
  # corner and hold out of it at the slow corner are listed and not judged.
  local tolerance=${FLAT_VIEWS_TOLERANCE:-1.0}
  local differences=$out/views_difference.csv
  echo "mode,corner,check,direction,pin,flat_ps,views_ps,difference_ps" > "$differences"
  for corner in $corners; do
    for mode in $modes; do
      local flat_pins=$out/${corner}_$mode/pins.tsv
      local view_dir=$out/views/${corner}_$mode
      if [ -s "$view_dir/faults.txt" ]; then
        awk -v label="$mode $corner views" '!seen[$0]++ { print "FLAT ERROR " label ": " $0 }' "$view_dir/faults.txt"
        failed=1
      fi
      if [ "$(cat "$view_dir/exit" 2>/dev/null)" != 0 ]; then
        echo "FLAT ERROR $mode $corner: the session on the views failed, see $view_dir/session.log"
        failed=1
      fi
      if [ ! -s "$flat_pins" ] || [ ! -s "$view_dir/pins.tsv" ]; then
        echo "FLAT ERROR $mode $corner: no pin slacks, so the views cannot be compared with flat timing"
        failed=1
        continue
      fi
      awk -F'\t' -v mode="$mode" -v corner="$corner" '
        NR == FNR { flat[$1 FS $3] = $4; direction[$1 FS $3] = $2; next }
        {
          key = $1 FS $3
          if (!(key in flat)) {
            print "FLAT ERROR " mode " " corner ": " $1 " has a " $3 " slack on the views only" > "/dev/stderr"
            next
          }
          printf "%s,%s,%s,%s,%s,%.2f,%.2f,%.2f\n", mode, corner, $3, $2, $1, flat[key], $4, flat[key] - $4
          delete flat[key]
        }
        END {
          for (key in flat) {
            split(key, part, FS)
            print "FLAT ERROR " mode " " corner ": " part[1] " has a " part[2] " slack in flat timing only" > "/dev/stderr"
          }
        }' "$flat_pins" "$view_dir/pins.tsv" >> "$differences" 2> "$view_dir/compare.err"
      if [ -s "$view_dir/compare.err" ]; then
        head -5 "$view_dir/compare.err"
        echo "FLAT ERROR $mode $corner: $(wc -l < "$view_dir/compare.err") pins could not be compared"
        failed=1
      fi
    done
  done
  echo
  echo "Flat slack less the slack on the views in ps, over every partition pin of the four copies;"
  echo "below zero the views are optimistic. Judged rows fail below -$tolerance ps."
  tail -n +2 "$differences" | sort -t, -k1,1 -k2,2 -k3,3 -k4,4 -k8,8g |
    awk -F, -v tolerance="$tolerance" -v modes="$modes" -v corners="$corners" '
      BEGIN { row = "%-6s %-6s %-6s %-4s %6s %8s %8s %8s %8s  %-6s %s\n" }
      {
        key = $1 FS $2 FS $3 FS $4
        if (!(key in count)) { order[++groups] = key; worst[key] = $8; pin[key] = $5 }
        value[key, ++count[key]] = $8
        sum[key] += $8
        high[key] = $8
      }
      END {
        printf row, "mode", "corner", "check", "dir", "pins", "worst", "5%", "mean", "max", "judged", "worst pin"
        for (i = 1; i <= groups; i++) {
          key = order[i]
          split(key, part, FS)
          n = count[key]
          low = value[key, int(0.05 * (n - 1)) + 1]
          judged = (part[2] == "fast" && part[3] == "hold") || (part[2] == "slow" && part[3] == "setup")
          if (part[4] == "out" && ((part[2] == "fast" && part[3] == "setup") || (part[2] == "slow" && part[3] == "hold"))) {
            judged = 0
          }
          printf row, part[1], part[2], part[3], part[4], n, sprintf("%.1f", worst[key]), sprintf("%.1f", low),
            sprintf("%.1f", sum[key] / n), sprintf("%.1f", high[key]), judged ? "yes" : "no", pin[key]
          if (judged && worst[key] < -tolerance) {
            errors[++failures] = sprintf("the views read %s %s %s %s %.1f ps better than flat timing at %s",
              part[1], part[2], part[3], part[4], -worst[key], pin[key])
          }
          seen[part[1], part[2], part[3], part[4]] = 1
        }
        split(modes, mode, " ")
        split(corners, corner, " ")
        for (m = 1; m in mode; m++) {
          for (k = 1; k in corner; k++) {
            for (c = 0; c < 4; c++) {
              check = c < 2 ? "setup" : "hold"
              direction = c % 2 ? "out" : "in"
              if (!((mode[m], corner[k], check, direction) in seen)) {
                errors[++failures] = sprintf("no views difference for %s %s %s %s", mode[m], corner[k], check, direction)
              }
            }
          }
        }
        for (i = 1; i <= failures; i++) {
          print "FLAT ERROR: " errors[i]
        }
        exit failures > 0
      }' || failed=1

  echo
  echo "flat: $((SECONDS - began)) s in all, reports in $out"

  local verdict="FLAT PASS"
  if (( failed )); then
    verdict="FLAT FAIL"
  fi
  echo "$verdict" >> "$summary"
  echo "$verdict"
  return "$failed"
}

main 2>&1 | tee "$report"
exit "${PIPESTATUS[0]}"
