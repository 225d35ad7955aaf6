#!/usr/bin/env bash
# Builds every level to GDS and runs the sign-off command and the own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/signoff_all
mkdir -p "$OUT"
rm -f "$OUT"/*.status

# Each step leaves its verdict in a status file, since some groups of steps
# run in the background while the next level builds.
step() {
  local key="$1"
  shift
  local log="$OUT/$key.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS  $key ($((SECONDS - start)) s)"
    echo PASS > "$OUT/$key.status"
  else
    echo "FAIL  $key ($((SECONDS - start)) s), see $log"
    tail -15 "$log" | sed 's/^/      /'
    echo FAIL > "$OUT/$key.status"
  fi
}

# Only SIGNOFF PASS counts here. The sign-off runs are release runs: nothing
# may stand open in signoff/pending.
signoff_pass() {
  signoff "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PASS"
}

partition_chains="scan_in[0] scan_out[0] core_clk;scan_in[1] scan_out[1] core_clk"
top_chains="scan_in[8] scan_out[8] core_clk;scan_in[9] scan_out[9] core_clk;scan_in[10] scan_out[10] sensor_clk"
# The plan's chain lengths: 1,721 partition flops over two chains, 2,092 top
# core flops over two, and the sensor domain's 34 on a chain of its own.
partition_lengths="861 861"
top_lengths="1046 1046 34"
top_non_scan="u_core_reset_sync.* u_sensor_reset_sync.* core_reset_n_reg sensor_reset_n_reg macro_enable_reg macro_trim*"

# RELEASE 1.2, THE 1,200 MHZ GRADE
# Both levels of the grade build in build/grade_1200 beside release 1.0's,
# and each level's sign-off and own checks follow its build. The grade adds
# 28 flops to the partition (the east FIFO's pointers), 1,749 over two chains.
grade_partition_lengths="875 875"
grade_steps() {
  local grade="make GRADE=1200"
  local dir=build/grade_1200
  step grade_partition_build $grade grade-src hist_partition-final THREADS="$THREADS"
  step grade_partition_signoff signoff_pass run signoff/hist_partition_1200.toml --release -j "$THREADS" \
    --out $dir/signoff/hist_partition
  step grade_partition_scan_chains env CHECK_DB=$dir/hist_partition/6_final.odb CHECK_CHAINS="$partition_chains" \
    CHECK_MAX_CHAIN_FLOPS="$grade_partition_lengths" openroad -exit -no_init -python checks/scan_check.py
  step grade_partition_scan_shift bash checks/scan_shift.sh $dir/hist_partition/6_final.v \
    $dir/hist_partition/5_2_scan_chains.txt $dir/hist_partition/scan_shift
  step grade_partition_late_select env CHECK_DB=$dir/hist_partition/6_final.odb \
    openroad -exit -no_init -python checks/late_select_check.py
  step grade_top_build $grade hist_engine-gds hist_engine-eco pm_sensor-views THREADS="$THREADS"
  step grade_top_signoff signoff_pass run signoff/hist_engine_1200.toml --release -j "$THREADS" \
    --out $dir/signoff/hist_engine
  step grade_top_scan_chains env CHECK_DB=$dir/hist_engine/6_final.odb CHECK_CHAINS="$top_chains" \
    CHECK_NON_SCAN="$top_non_scan" CHECK_MAX_CHAIN_FLOPS="1055 1055 34" openroad -exit -no_init -python checks/scan_check.py
  step grade_top_scan_shift bash checks/scan_shift.sh $dir/hist_engine/6_final.v \
    $dir/hist_engine/5_2_scan_chains.txt $dir/hist_engine/scan_shift \
    $dir/hist_partition/6_final.v $dir/hist_partition/5_2_scan_chains.txt
  step grade_top_checks $grade -k hist_engine-checks THREADS="$THREADS"
  step grade_four_state_netlist $grade four-state-netlist
  step grade_formal $grade formal-grade
  step grade_handoff $grade handoff THREADS="$THREADS"
  step grade_view_check $grade handoff-check THREADS="$THREADS"
}
grade_steps &
grade_group=$!

# PARTITION
# The partition's sign-off and chain checks run beside the top's build, which
# reads only the partition's final views.
step partition_build make hist_partition-final THREADS="$THREADS"
partition_checks() {
  step partition_signoff signoff_pass run signoff/hist_partition.toml --release -j "$THREADS" --out build/signoff/hist_partition
  step partition_scan_chains env CHECK_DB=build/hist_partition/6_final.odb CHECK_CHAINS="$partition_chains" \
    CHECK_MAX_CHAIN_FLOPS="$partition_lengths" openroad -exit -no_init -python checks/scan_check.py
  step partition_scan_shift bash checks/scan_shift.sh build/hist_partition/6_final.v \
    build/hist_partition/5_2_scan_chains.txt build/hist_partition/scan_shift
}
partition_checks &
partition_group=$!

# TOP LEVEL, RELEASE 1.0
step top_build make hist_engine-gds THREADS="$THREADS"
step layout_image make hist_engine-image
step sensor_views make pm_sensor-views

# RELEASES 1.1 AND 1.1.1
# The SYMBOLS patch as an ECO on release 1.0's final top, then the mend as an
# ECO on release 1.1's, each with its own sign-off and the own checks on its
# database, beside release 1.0's sign-off and checks.
eco_steps() {
  step eco_build make eco-src eco-synth eco eco-gds THREADS="$THREADS"
  step eco_image make eco-image
  step eco_signoff signoff_pass run signoff/hist_engine_eco.toml --release -j "$THREADS" --out build/signoff/hist_engine_eco
  step eco_scan_chains make eco-scan-chains
  step eco_scan_shift make eco-scan-shift
  step eco_checks make -k eco-final-floorplan-check eco-flat-timing eco-vt-check eco-ir-check THREADS="$THREADS"
  step eco_four_state make eco-four-state

  # RELEASE 1.1.1
  # The SENSOR_READING mend as an ECO on release 1.1's final top.
  step reading_build make reading-src reading-synth reading reading-gds THREADS="$THREADS"
  step reading_image make reading-image
  step reading_signoff signoff_pass run signoff/hist_engine_reading.toml --release -j "$THREADS" \
    --out build/signoff/hist_engine_reading
  step reading_scan_chains make reading-scan-chains
  step reading_scan_shift make reading-scan-shift
  step reading_checks make -k reading-final-floorplan-check reading-flat-timing reading-vt-check reading-ir-check \
    THREADS="$THREADS"
  step reading_four_state make reading-four-state
}
eco_steps &
eco_group=$!

step top_signoff signoff_pass run signoff/hist_engine.toml --release -j "$THREADS" --out build/signoff/hist_engine
step top_scan_chains env CHECK_DB=build/hist_engine/6_final.odb CHECK_CHAINS="$top_chains" CHECK_NON_SCAN="$top_non_scan" \
  CHECK_MAX_CHAIN_FLOPS="$top_lengths" openroad -exit -no_init -python checks/scan_check.py
step top_scan_shift bash checks/scan_shift.sh build/hist_engine/6_final.v \
  build/hist_engine/5_2_scan_chains.txt build/hist_engine/scan_shift \
  build/hist_partition/6_final.v build/hist_partition/5_2_scan_chains.txt
# -k: a failed check leaves the others to run and report.
step top_checks make -k hist_engine-checks THREADS="$THREADS"
step four_state_netlist make four-state-netlist
wait "$partition_group" "$eco_group" "$grade_group"

# HAND-OFF
# Release 1.1.1's views: the top's from the mend's ECO database.
step reading_handoff make reading-views handoff THREADS="$THREADS"
step view_check make handoff-check THREADS="$THREADS"

# ACROSS LEVELS
step four_state make four-state
step formal make formal

passed=$(grep -lx PASS "$OUT"/*.status | wc -l)
failures=($(grep -lx FAIL "$OUT"/*.status | xargs -r -n1 basename | sed 's/\.status$//'))
failed=${#failures[@]}
echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
