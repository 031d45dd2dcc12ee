#!/usr/bin/env bash
set -uo pipefail

levels="ltm_lane ltm_grid ltm_top"
out=build/ci
steps=$out/steps
rm -rf "$steps"
mkdir -p "$steps"
started=$SECONDS

# CORE SHARES
# Four tracks run side by side, each with a fixed share of the cores, so that they end at about the same
# time: of 15 cores the top's mutants get 6, the partitions' mutants 4, the flow 3 and the other checks 2.
# CI_CORES gives a local run fewer, down to one core a track.
cores=${CI_CORES:-$(nproc)}
flow_share=$((cores * 3 / 15 > 0 ? cores * 3 / 15 : 1))
check_share=$((cores * 2 / 15 > 0 ? cores * 2 / 15 : 1))
partition_share=$((cores * 4 / 15 > 0 ? cores * 4 / 15 : 1))
top_share=$((cores - flow_share - check_share - partition_share))
[ "$top_share" -ge 1 ] || top_share=1

# STEP RUNNER
# A step writes its own log and status, and the logs are printed in a fixed order once every track is done.
step_file() {
  echo "$steps/${1// /_}"
}

run() {
  local name=$1
  shift
  local file
  file=$(step_file "$name")
  local start=$SECONDS
  "$@" > "$file.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$file.status"
  echo "--- $name: exit $status after $((SECONDS - start)) s"
}

# A bench or mutants run passes with exit 0 and the verdict SIGNOFF PARTIAL only.
partial() {
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output"
  [ "$status" = 0 ] && grep -q "^SIGNOFF PARTIAL" <<< "$output"
}

wait_for() {
  until [ -f "$(step_file "$1").status" ]; do
    sleep 5
  done
}

# TRACKS
top_mutants() {
  run "mutants ltm_top" partial signoff run signoff/ltm_top.toml -j "$top_share" --only mutants \
    --out "$out/ltm_top.mutants"
}

partition_mutants() {
  for level in ltm_lane ltm_grid; do
    run "mutants $level" partial signoff run "signoff/$level.toml" -j "$partition_share" --only mutants \
      --out "$out/$level.mutants"
  done
}

# Synthesis of every level, the lane through global placement, then what needs the placed lane, and the
# partition testbenches, which need only the RTL.
flow() {
  run "synthesis" make -j "$flow_share" synth
  run "lane placement" make PHYSICAL_THREADS="$flow_share" ltm_lane-place
  run "own simulation checks" env SCAN_STAGE=4_place scripts/own_checks_sim.sh ltm_lane
  run "early ltm_lane" signoff run signoff/ltm_lane.toml -j "$flow_share" --early build/ltm_lane/4_place.odb \
    --out "$out/ltm_lane.early"
  run "floorplan check" make ltm_lane-check-floorplan
  run "partition benches" scripts/partition_benches.sh --jobs "$flow_share" --out "$out/partition_benches"
}

# Bench and coverage on the RTL, then early sign-off of the levels that CI judges on their netlists.
other_checks() {
  for level in $levels; do
    run "bench $level" partial signoff run "signoff/$level.toml" -j "$check_share" --only lock,design,bench \
      --out "$out/$level.bench"
  done
  run "coverage" python3 scripts/coverage.py --jobs "$check_share"
  run "model tests" python3 -m pytest -q tests
  run "mutant proofs" python3 scripts/formal/prove_mutants.py --jobs "$check_share"
  wait_for "synthesis"
  run "early ltm_grid" signoff run signoff/ltm_grid.toml -j "$check_share" --early build/ltm_grid/synth.v \
    --out "$out/ltm_grid.early"
  run "early ltm_top" signoff run signoff/ltm_top.toml -j "$check_share" --early build/ltm_top/synth.v \
    --out "$out/ltm_top.early"
}

echo "CI on $cores cores: top mutants $top_share, partition mutants $partition_share, flow $flow_share," \
  "other checks $check_share"
if [ "${CI_MUTANTS:-0}" = 1 ]; then
  top_mutants &
  partition_mutants &
fi
flow &
other_checks &
wait

# LOGS IN ORDER
order=()
for level in $levels; do
  order+=("bench $level")
  [ "${CI_MUTANTS:-0}" = 1 ] && order+=("mutants $level")
done
order+=("coverage" "synthesis" "lane placement" "own simulation checks" "early ltm_lane" "early ltm_grid"
  "early ltm_top" "floorplan check" "partition benches" "model tests" "mutant proofs")

passed=0
failed=0
failures=()
for name in "${order[@]}"; do
  file=$(step_file "$name")
  echo "=== $name"
  cat "$file.log" 2> /dev/null
  status=missing
  seconds=0
  [ -f "$file.status" ] && read -r status seconds < "$file.status"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $seconds s (exit $status)"
  fi
done

echo "=== times"
for name in "${order[@]}"; do
  file=$(step_file "$name")
  [ -f "$file.status" ] && printf "%-24s %5d s\n" "$name" "$(cut -d' ' -f2 "$file.status")"
done
echo "all steps in $((SECONDS - started)) s on $cores cores"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
