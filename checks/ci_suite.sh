#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count line.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
open=0
failures=()

# A failing step whose key stands in signoff/pending is a listed miss.
listed() {
  grep -Eq "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

step() {
  local key="$1"
  shift
  local log="$OUT/$key.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS  $key ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif listed "$key"; then
    echo "OPEN  $key ($((SECONDS - start)) s), listed in signoff/pending"
    tail -5 "$log" | sed 's/^/      /'
    open=$((open + 1))
  else
    echo "FAIL  $key ($((SECONDS - start)) s), see $log"
    tail -20 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("$key")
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

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "open (listed in signoff/pending): $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
