#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count line.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.status

# A failing step whose key stands in signoff/pending is a listed miss.
listed() {
  grep -Eq "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

# Each step leaves its verdict in a status file, since the speed grade's steps
# run in the background beside release 1.0's.
step() {
  local key="$1"
  shift
  local log="$OUT/$key.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS  $key ($((SECONDS - start)) s)"
    echo PASS > "$OUT/$key.status"
  elif listed "$key"; then
    echo "OPEN  $key ($((SECONDS - start)) s), listed in signoff/pending"
    tail -5 "$log" | sed 's/^/      /'
    echo OPEN > "$OUT/$key.status"
  else
    echo "FAIL  $key ($((SECONDS - start)) s), see $log"
    tail -20 "$log" | sed 's/^/      /'
    echo FAIL > "$OUT/$key.status"
  fi
}

# signoff's verdict line decides: PARTIAL and OPEN pass, FAIL and ERROR do not.
signoff_step() {
  local log="$1"
  shift
  signoff "$@" >"$log.out" 2>&1
  local status=$?
  cat "$log.out"
  tail -1 "$log.out" | grep -Eq "^SIGNOFF (PARTIAL|OPEN|PASS)" && [ $status -eq 0 ]
}

# The plan's chain lengths: 1,721 flops over two chains in a partition.
partition_chains="scan_in[0] scan_out[0] core_clk;scan_in[1] scan_out[1] core_clk"

# RELEASE 1.2, THE 1,200 MHZ GRADE
# Its patched sources, the bench, coverage and mutants of both levels, which
# differ from release 1.1's in the east FIFO and the port resets, and the
# early sign-off run on the placed partition and the synthesised top.
grade_steps() {
  local dir=build/grade_1200
  step grade_sources make GRADE=1200 grade-src
  step grade_partition_function signoff_step "$OUT/grade_partition_function" run signoff/hist_partition_1200.toml \
    --only lock,design,bench,coverage,mutants -j 3 --out "$OUT/signoff_grade_partition_function"
  step grade_top_function signoff_step "$OUT/grade_top_function" run signoff/hist_engine_1200.toml \
    --only lock,design,bench,coverage,mutants -j 3 --out "$OUT/signoff_grade_top_function"
  step grade_partition_flow make GRADE=1200 hist_partition-place THREADS=3
  step grade_partition_late_select env CHECK_DB=$dir/hist_partition/5_3_detail_place.odb \
    openroad -exit -no_init -python checks/late_select_check.py
  step grade_partition_early signoff_step "$OUT/grade_partition_early" run signoff/hist_partition_1200.toml \
    --early $dir/hist_partition/5_3_detail_place.odb -j 3 --out "$OUT/signoff_grade_partition_early"
  step grade_top_synth make GRADE=1200 hist_engine-synth THREADS=3
  step grade_top_early signoff_step "$OUT/grade_top_early" run signoff/hist_engine_1200.toml \
    --early $dir/hist_engine/1_synth.v -j 3 --out "$OUT/signoff_grade_top_early"
}
grade_steps &
grade_group=$!

# FUNCTION
step partition_function signoff_step "$OUT/partition_function" run signoff/hist_partition.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff_partition_function"
step top_function signoff_step "$OUT/top_function" run signoff/hist_engine.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff_top_function"
step four_state make four-state

# RELEASE 1.1
# The SYMBOLS patch on a copy of the sources, and its bench, coverage and
# mutants, so that a patch that no longer applies is seen on every landing.
step eco_sources make eco-src
step eco_function signoff_step "$OUT/eco_function" run signoff/hist_engine_eco.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff_eco_function"

# RELEASE 1.1.1
# The mend's patch after the SYMBOLS patch, with its bench, coverage and
# mutants.
step reading_sources make reading-src
step reading_function signoff_step "$OUT/reading_function" run signoff/hist_engine_reading.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff_reading_function"

# PARTITION FLOW THROUGH PLACEMENT
step partition_flow make ci-flow THREADS=4
step partition_early signoff_step "$OUT/partition_early" run signoff/hist_partition.toml \
  --early build/hist_partition/5_3_detail_place.odb -j "$THREADS" --out "$OUT/signoff_partition_early"
step partition_scan env CHECK_DB=build/hist_partition/5_3_detail_place.odb CHECK_CHAINS="$partition_chains" \
  CHECK_MAX_CHAIN_FLOPS="861 861" openroad -exit -no_init -python checks/scan_check.py

# TOP LEVEL
step top_synth make hist_engine-synth THREADS=4
step top_early signoff_step "$OUT/top_early" run signoff/hist_engine.toml \
  --early build/hist_engine/1_synth.v -j "$THREADS" --out "$OUT/signoff_top_early"
step top_floorplan make hist_engine-floorplan-check THREADS=4

wait "$grade_group"

passed=$(grep -lx PASS "$OUT"/*.status | wc -l)
open=$(grep -lx OPEN "$OUT"/*.status | wc -l)
failures=($(grep -lx FAIL "$OUT"/*.status | xargs -r -n1 basename | sed 's/\.status$//'))
failed=${#failures[@]}
echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "open (listed in signoff/pending): $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
