#!/usr/bin/env bash
# The project's test command for every landing (make ci). Each step runs even when an
# earlier one failed, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# A step that runs beside the others, for the long ones that share nothing with them; its
# result is counted by finish_steps.
background=()
step_beside() {
  local name=$1
  shift
  ( step "$name" "$@" > "$out/$name.step" 2>&1 ) &
  background+=("$name:$!")
}

finish_steps() {
  local entry name
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    cat "$out/$name.step"
    if grep -q "^PASS $name " "$out/$name.step"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  background=()
}

# verdict of a partial sign-off run: its last line must say PARTIAL or PASS
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PARTIAL|PASS)'
}

# model and elaboration
step model python3 -m unittest discover -s tests -t .
step taps_range tests/taps_range.sh
step observe tests/observe/run.sh
step reset_x make rtl-reset-x
step reset_crossing make reset-crossing

# function and line and branch coverage at both levels, beside the
# partition's placement, which takes longest and shares nothing with them
step_beside phase_place make ci-place
step phase_function signoff_step signoff/dpd_phase.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_phase"
step top_function signoff_step signoff/trona_dpd.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_top"
finish_steps

# the partition's checks and their bad cases
step check_cases make check-cases
step final_check_cases make final-check-cases
step gatesim_cases make gatesim-cases
step mbist_cases make mbist-cases
step reset_crossing_cases make reset-crossing-cases
step handoff_cases make handoff-cases
step phase_early signoff_step signoff/dpd_phase.toml --early build/dpd_phase/results/asap7/dpd_phase/base/3_place.odb

# top synthesis and floorplan on the partition's views, with the floorplan checks
step phase_views make phase-views
step top_synth make top-synth TOP_VIEWS=placed
step top_floorplan make top-floorplan TOP_VIEWS=placed
step top_checks make top-checks TOP_VIEWS=placed
step top_check_cases make top-check-cases
step top_early signoff_step signoff/trona_dpd.toml --early build/trona_dpd/results/asap7/trona_dpd/base/1_2_yosys.v

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
