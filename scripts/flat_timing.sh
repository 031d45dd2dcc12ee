#!/usr/bin/env bash
set -uo pipefail

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options] MODES CORNERS
  MODES    func, shift or func,shift
  CORNERS  SS, FF or SS,FF
options:
  --netlist PATTERN  each level's final netlist (default $netlist_pattern)
  --spef PATTERN     each level's parasitics (default $spef_pattern)
  --sdc PATTERN      the top's constraints (default $sdc_pattern)
  --label NAME       reports go to build/flat/NAME (default $label)
  --checks LIST      timing, insertion or both (default $checks); insertion runs in the func sessions
  --jobs N           sessions side by side (default $jobs)
In a pattern, {level} stands for ltm_lane, ltm_grid or ltm_top, {corner} for SS or FF and {mode} for the
mode. The last line is FLAT TIMING PASS, OPEN (every failure is a listed miss of signoff/pending, keyed
flat.CHECK.ITEM) or FAIL, and the exit status is 1 on FAIL (scripts/flat_summary.py).
EOF
}

netlist_pattern='build/signoff/{level}/layout/final.v'
spef_pattern='build/signoff/{level}/parasitics/{corner}.spef'
sdc_pattern='constraints/ltm_top.{mode}.sdc'
label=final
checks=timing,insertion
jobs=3
session_limit=${FLAT_TIME_LIMIT:-10800}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist_pattern=$2; shift 2 ;;
    --spef) spef_pattern=$2; shift 2 ;;
    --sdc) sdc_pattern=$2; shift 2 ;;
    --label) label=$2; shift 2 ;;
    --checks) checks=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  usage >&2
  exit 2
fi
IFS=, read -r -a modes <<< "$1"
IFS=, read -r -a corners <<< "$2"
for mode in "${modes[@]}"; do
  [[ $mode =~ ^(func|shift)$ ]] || { echo "unknown mode $mode" >&2; exit 2; }
done
for corner in "${corners[@]}"; do
  [[ $corner =~ ^(SS|FF)$ ]] || { echo "unknown corner $corner" >&2; exit 2; }
done
for check in ${checks//,/ }; do
  [[ $check =~ ^(timing|insertion)$ ]] || { echo "unknown check $check" >&2; exit 2; }
done
if [[ $checks == *insertion* ]] && [[ " ${modes[*]} " != *" func "* ]]; then
  echo "the insertion is measured in the func mode, which is not among $1" >&2
  exit 2
fi
for tool in sta python3; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

out=build/flat/$label
mkdir -p "$out"
rm -f "$out"/*.figures "$out"/*.status "$out"/*.rpt "$out"/*.log "$out"/*.annotation "$out"/*.check_setup
levels="ltm_lane ltm_grid ltm_top"

resolve() {
  local pattern=$1 level=$2 corner=$3
  pattern=${pattern//\{level\}/$level}
  echo "${pattern//\{corner\}/$corner}"
}

# INPUTS
missing=0
netlists=()
for level in $levels; do
  netlist=$(resolve "$netlist_pattern" $level SS)
  netlists+=("$netlist")
  [ -s "$netlist" ] || { echo "FAIL missing netlist $netlist"; missing=1; }
  for corner in "${corners[@]}"; do
    spef=$(resolve "$spef_pattern" $level $corner)
    [ -s "$spef" ] || { echo "FAIL missing parasitics $spef"; missing=1; }
  done
done
for mode in "${modes[@]}"; do
  sdc=${sdc_pattern//\{mode\}/$mode}
  [ -s "$sdc" ] || { echo "FAIL missing constraints $sdc"; missing=1; }
done
if [ $missing = 1 ]; then
  exit 1
fi

# MERGED PARASITICS
# A corner whose sources are another corner's shares its merged file.
declare -A merged
for corner in "${corners[@]}"; do
  rm -f "$out/flat_$corner.spef"
  sources="$(for level in $levels; do resolve "$spef_pattern" $level $corner; done | tr '\n' ' ')"
  if [ -n "${merged[$sources]:-}" ]; then
    ln -sf "flat_${merged[$sources]}.spef" "$out/flat_$corner.spef"
    continue
  fi
  merged[$sources]=$corner
  python3 scripts/flat_timing.py --netlist "$(resolve "$netlist_pattern" ltm_top $corner)" \
    --top "$(resolve "$spef_pattern" ltm_top $corner)" \
    --partition ltm_lane="$(resolve "$spef_pattern" ltm_lane $corner)" \
    --partition ltm_grid="$(resolve "$spef_pattern" ltm_grid $corner)" \
    --out "$out/flat_$corner.spef" > "$out/merge_$corner.log" 2>&1
  status=$?
  cat "$out/merge_$corner.log"
  if [ $status -ne 0 ]; then
    echo "FAIL merging the $corner parasitics"
    exit 1
  fi
done

# SESSIONS
session() {
  local mode=$1 corner=$2 session_checks=$checks
  if [ "$mode" != func ]; then
    session_checks=${session_checks//insertion/}
  fi
  local sources=()
  for level in $levels; do
    sources+=("$(resolve "$spef_pattern" $level $corner)")
  done
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CHECKS="${session_checks//,/ }" \
    FLAT_NETLISTS="${netlists[*]}" FLAT_SPEF="$out/flat_$corner.spef" FLAT_SPEF_SOURCES="${sources[*]}" \
    FLAT_SDC="${sdc_pattern//\{mode\}/$mode}" FLAT_REPORT="$out/flat_${mode}_$corner" FLAT_INSERTION_REPORT="$out/insertion_$corner.rpt" \
    FLAT_INSERTION_FIGURES="$out/insertion_$corner.figures" \
    timeout "$session_limit" sta -no_init -no_splash -exit scripts/flat_timing.tcl \
    > "$out/flat_${mode}_$corner.log" 2>&1
  echo $? > "$out/flat_${mode}_$corner.status"
}

running=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    if [ "$mode" != func ] && [ "$checks" = insertion ]; then
      continue
    fi
    session $mode $corner &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# VERDICT
# scripts/flat_summary.py reads each session's status, log, reports and figures, tells a listed miss of
# signoff/pending from a new failure, and writes the summary with its verdict.
python3 scripts/flat_summary.py --out "$out" --modes "$1" --corners "$2" --checks "$checks" --label "$label" \
  --pending signoff/pending
