#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/simchecks
mkdir -p "$out"
failed=()

run() {
  local name=$1
  shift
  echo "=== $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

# REFILL LATENCY AND RESET
run refill_latency python3 scripts/refill_latency.py --out "$out/refill"
run reset_xcheck python3 scripts/reset_xcheck.py --out "$out/reset"

# SCAN SHIFT
# The netlist comes from the level's most recently written stage database, since an older file of a later
# stage may be left from an earlier run. SCAN_STAGE names the stage instead.
scan_netlist() {
  local level=$1
  local database=""
  if [ -n "${SCAN_STAGE:-}" ]; then
    [ -f "build/$level/$SCAN_STAGE.odb" ] && database=build/$level/$SCAN_STAGE.odb
  else
    database=$(ls -t build/$level/{3_scan,4_place,5_cts,6_grt,6_route,final}.odb 2> /dev/null | head -1)
  fi
  if [ -z "$database" ]; then
    echo "FAIL scan_shift: no scan-stitched database of $level${SCAN_STAGE:+ at $SCAN_STAGE}"
    return 1
  fi
  mkdir -p "$out/scan"
  rm -f "$out/scan/$level.v"
  echo "$level netlist from $database"
  DATABASE=$database NETLIST=$out/scan/$level.v openroad -no_init -no_splash -exit scripts/scan_shift.tcl \
    > "$out/scan/$level.write.log" 2>&1 || { echo "FAIL scan_shift: netlist of $level not written"; return 1; }
  python3 scripts/scan_shift.py "$level" "$out/scan/$level.v" --out "$out/scan/$level"
}

# Levels may be named on the command line, as CI does for the lane, the only level it places.
levels=${*:-ltm_lane ltm_grid ltm_top}
for level in $levels; do
  run "scan_shift $level" scan_netlist "$level"
done

for name in "${failed[@]}"; do
  echo "failed: $name"
done
[ "${#failed[@]}" -eq 0 ]
