#!/usr/bin/env bash
# --------------------------------------------------------------------------
# test.sh
# Project test sequence run by make test
# --------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one step, logs it, and counts the outcome
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'pass  %-26s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-26s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

jobs=${CTT_SIGNOFF_JOBS:-8}
slice_checks=${CTT_SLICE_CHECKS:-lock,design,bench,coverage,mutants}
top_checks=${CTT_TOP_CHECKS:-lock,design,bench,coverage,mutants}

# Sources, bench, generated cases and mutants
step lock              signoff lock
step slice-function    signoff run signoff/ctt_slice.toml --only "$slice_checks" -j "$jobs" --out build/test/signoff_slice
step top-function      signoff run signoff/ctt_top.toml --only "$top_checks" -j "$jobs" --out build/test/signoff_top
step cases             make --no-print-directory cases-check
step cases-bad         make --no-print-directory cases-bad
step mutants           make --no-print-directory mutants
step long-runs         make --no-print-directory bench-verilator BENCH_RUNS="saturation_1 saturation_2 stale_latency stale_rate abort_bound stale_abort stale_burst stale_edges"
step abort-bound-bad   make --no-print-directory bench-abort-tight

# Slice through global placement, with the checks that must fail on bad input
step slice-synth       make --no-print-directory synth-slice
step slice-place       make --no-print-directory place-slice
step slice-flow-checks make --no-print-directory check-place-slice
step flow-checks-bad   make --no-print-directory check-place-slice-bad
step slice-floorplan   make --no-print-directory check-floorplan-slice
step floorplan-bad     make --no-print-directory check-floorplan-bad
step checksums-bad     make --no-print-directory compare-builds-bad
step slice-equiv       make --no-print-directory equiv-slice-place
step equiv-bad         make --no-print-directory equiv-slice-fault
step bench-bad         bash -c '! make --no-print-directory bench-corrupt && grep -q "BENCH FAIL" build/bench/verilator/corrupt.log'

# Finished slice's abstract: the top's nets cross it on the reserved M6 tracks
step slice-tracks      make --no-print-directory check-reserved-tracks
step tracks-bad        make --no-print-directory check-reserved-tracks-bad

# The abstract holds every shape of the slice's layout that the top could
# come near; the whole slice passes the deck from M2 up and the spacing by
# edge length, and both checks fail on their bad inputs
step abstract          make --no-print-directory abstract-check
step abstract-bad      make --no-print-directory abstract-check-bad
step slice-drc-whole   make --no-print-directory drc-whole-slice
step drc-whole-bad     make --no-print-directory drc-whole-bad

# Sign-off configuration: the committed feed points, on a moved point
step supply-points-bad make --no-print-directory supply-points-check-bad

# Constraints and taps of both levels
step slice-early       signoff run signoff/ctt_slice.toml --early build/ctt_slice/place/ctt_slice.def -j "$jobs" --out build/test/early_slice
step top-synth         make --no-print-directory synth-top
step top-early         signoff run signoff/ctt_top.toml --early build/ctt_top/synth/ctt_top.v -j "$jobs" --out build/test/early_top

echo "test: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
