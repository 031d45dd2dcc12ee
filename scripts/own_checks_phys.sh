#!/usr/bin/env bash
set -uo pipefail

usage() {
  cat <<USAGE
usage: scripts/own_checks_phys.sh [--jobs N] [--source signoff|flow]
Flat timing in both modes at SS and FF, clock insertion and skew, hold buffers, SLVT share, and the floorplan
check of every level. The netlists and parasitics are the sign-off runs' (build/signoff/LEVEL) where every
level has them, else the flow's build/LEVEL/final.v and final.spef, unless --source names one.
USAGE
}

jobs=3
source=
while [ $# -gt 0 ]; do
  case $1 in
    --jobs) jobs=$2; shift 2 ;;
    --source) source=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

levels="ltm_lane ltm_grid ltm_top"
out=build/flat/final
mkdir -p "$out"
command -v openroad > /dev/null || { echo "FAIL openroad not found"; exit 1; }

# INPUTS
# A sign-off run's layout and parasitics are taken only when every level has them and none is older than
# the level's final database.
if [ -z "$source" ]; then
  source=signoff
  for level in $levels; do
    netlist=build/signoff/$level/layout/final.v
    if [ ! -s "$netlist" ] || [ ! -s build/$level/final.odb ] || [ "$netlist" -ot build/$level/final.odb ]; then
      source=flow
    fi
  done
fi
[[ $source =~ ^(signoff|flow)$ ]] || { usage >&2; exit 2; }
if [ $source = signoff ]; then
  inputs=(--netlist 'build/signoff/{level}/layout/final.v' --spef 'build/signoff/{level}/parasitics/{corner}.spef')
  database='build/signoff/{level}/layout/final.odb'
else
  inputs=(--netlist 'build/{level}/final.v' --spef 'build/{level}/final.spef')
  database='build/{level}/final.odb'
fi
echo "inputs from the $source outputs: ${inputs[*]} $database"

# A check passes with exit 0, is OPEN with exit 0 and a last line that ends in OPEN (every failure a listed
# miss of signoff/pending), and fails otherwise.
logs=build/flat/own_checks
rm -rf "$logs"
mkdir -p "$logs"
results=()
run() {
  local name=$1
  shift
  echo "=== $name"
  local log=$logs/${name//[^a-z0-9]/_}.log
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" != 0 ]; then
    results+=("FAIL $name")
  elif [[ $(grep -v '^\s*$' "$log" | tail -1) == *" OPEN" ]]; then
    results+=("OPEN $name")
  else
    results+=("PASS $name")
  fi
}

# CHECKS
run "flat timing, insertion and skew" scripts/flat_timing.sh "${inputs[@]}" --label final --jobs "$jobs" \
  func,shift SS,FF
run "hold buffers and SLVT share" openroad -no_init -no_splash -exit -python scripts/hold_buffers.py \
  --db "$database" --out $out/hold_buffers.rpt $levels
for level in $levels; do
  run "floorplan, utilization and channels of $level" openroad -no_init -no_splash -exit -python \
    scripts/check_floorplan.py $level
done

# SUMMARY
{
  echo "Physical checks of the project ($source outputs)"
  echo
  printf '%s\n' "${results[@]}"
  echo
  cat $out/summary.rpt 2>/dev/null || echo "no flat timing summary"
} > $out/own_checks_phys.rpt
verdict=PASS
printf '%s\n' "${results[@]}" | grep -q "^OPEN" && verdict=OPEN
printf '%s\n' "${results[@]}" | grep -q "^FAIL" && verdict=FAIL
echo "OWN PHYSICAL CHECKS $verdict" >> $out/own_checks_phys.rpt
echo
cat $out/own_checks_phys.rpt
[ $verdict != FAIL ]
