#!/usr/bin/env bash
set -uo pipefail

levels="ltm_lane ltm_grid ltm_top"
out=build/ci
jobs=${CI_JOBS:-4}
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# SOURCES, BENCH AND MUTANTS
# The three levels run side by side, each with its own share of the cores, and print in turn.
level_checks() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$jobs" --only lock,design,bench --out "$out/$level.bench" \
    > "$out/$level.bench.log" 2>&1
  echo $? > "$out/$level.bench.rc"
  if [ "${CI_MUTANTS:-0}" = 1 ]; then
    signoff run "signoff/$level.toml" -j "$jobs" --only mutants --out "$out/$level.mutants" \
      > "$out/$level.mutants.log" 2>&1
    echo $? > "$out/$level.mutants.rc"
  fi
}

show_check() {
  local log=$1
  cat "$log"
  [ "$(cat "${log%.log}.rc")" = 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

for level in $levels; do
  level_checks "$level" &
done
wait
for level in $levels; do
  step "bench $level" show_check "$out/$level.bench.log"
  if [ "${CI_MUTANTS:-0}" = 1 ]; then
    step "mutants $level" show_check "$out/$level.mutants.log"
  fi
done

# COVERAGE
step "coverage" python3 scripts/coverage.py --jobs "$jobs"

# FLOW THROUGH GLOBAL PLACEMENT
step "synthesis" make -j "$jobs" synth
step "lane placement" make PHYSICAL_THREADS="$jobs" ltm_lane-place

# OWN SIMULATION CHECKS
# Refill latency and four-state reset on the RTL, scan shift on the placed lane's netlist.
step "own simulation checks" env SCAN_STAGE=4_place scripts/own_checks_sim.sh ltm_lane

# EARLY SIGN-OFF
# The lane is judged on its placed database, the other levels on their netlists.
step "early ltm_lane" signoff run signoff/ltm_lane.toml -j "$jobs" --early build/ltm_lane/4_place.odb --out "$out/ltm_lane.early"
step "early ltm_grid" signoff run signoff/ltm_grid.toml -j "$jobs" --early build/ltm_grid/synth.v --out "$out/ltm_grid.early"
step "early ltm_top" signoff run signoff/ltm_top.toml -j "$jobs" --early build/ltm_top/synth.v --out "$out/ltm_top.early"

# FLOORPLAN AND MODEL
step "floorplan check" make ltm_lane-check-floorplan
step "model tests" python3 -m pytest -q tests

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
