#!/usr/bin/env bash
set -uo pipefail

usage() {
  cat <<EOF
usage: scripts/handoff_check.sh [options]
options:
  --dir FOLDER          the hand-off, one folder per level (default $dir)
  --work FOLDER         logs and reports (default $work)
  --levels LIST         levels to check (default "$levels")
  --only LIST           items, from $items
  --sdc LEVEL.MODE=FILE check FILE in place of the handed-over SDC of that level and mode
  --jobs N              sessions side by side (default $jobs)
Each item prints PASS or FAIL per level, and the last line counts them. The status is 1 on any FAIL.
EOF
}

dir=build/handoff
work=build/handoff_check
levels="ltm_lane ltm_grid ltm_top"
items=files,hashes,views,liberty,netlist,sdc,model
jobs=3
sdc_overrides=()

while [ $# -gt 0 ]; do
  case $1 in
    --dir) dir=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --levels) levels=$2; shift 2 ;;
    --only) items=$2; shift 2 ;;
    --sdc) sdc_overrides+=("$2"); shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done
wanted() {
  [[ ",$items," == *",$1,"* ]]
}

passed=0
failed=0
report() {
  local level=$1
  while read -r verdict detail; do
    [ -n "$verdict" ] || continue
    printf "%s %-8s %s\n" "$verdict" "$level" "$detail"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

# TOOLS
python=${PYTHON_EXE:-python3}
for tool in openroad sta python3 "$python"; do
  if ! command -v "$tool" > /dev/null; then
    report tools < <(echo "FAIL $tool not found")
    echo "handoff_check: $passed passed, $failed failed"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.status "$work"/*.pins "$work"/*.annotation "$work"/ports_*.txt "$work"/boundary_*.txt \
  "$work"/*.rpt
sdc_arguments=()
for override in "${sdc_overrides[@]}"; do
  sdc_arguments+=(--sdc "$override")
done
sdc_file() {
  local level=$1 mode=$2
  for override in "${sdc_overrides[@]}"; do
    if [ "${override%%=*}" = "$level.$mode" ]; then
      echo "${override#*=}"
      return
    fi
  done
  echo "$dir/$level/$level.$mode.sdc"
}

# SESSIONS
# Each tool session writes NAME.log and its exit status to NAME.status in the work folder.
running=0
session() {
  local name=$1
  shift
  ( "$@" > "$work/$name.log" 2>&1; echo $? > "$work/$name.status" ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
}
sessions=()
start() {
  sessions+=("$1")
  session "$@"
}

for level in $levels; do
  common=(env LEVEL=$level HANDOFF_DIR=$dir WORK=$work THREADS=1)
  if wanted views; then
    start $level.lef "${common[@]}" openroad -no_init -no_splash -exit scripts/handoff_lef.tcl
    start $level.gds "$python" scripts/handoff_gds.py $level "$dir/$level/$level.gds" "$dir/$level/$level.lef"
  fi
  if wanted liberty; then
    start $level.liberty "${common[@]}" sta -no_init -no_splash -exit scripts/handoff_liberty.tcl
  fi
  if wanted netlist || wanted sdc; then
    for mode in func shift; do
      start $level.$mode.read "${common[@]}" MODE=$mode SDC="$(sdc_file $level $mode)" \
        sta -no_init -no_splash -exit scripts/handoff_read.tcl
    done
  fi
  if wanted sdc; then
    for mode in func shift; do
      start $level.$mode.reference "${common[@]}" MODE=$mode \
        openroad -no_init -no_splash -exit scripts/handoff_reference.tcl
    done
  fi
done

# FLAT TIMING OF THE TOP
# The model of the top is timed at its ports against all levels' netlists and parasitics. The merge needs
# the top's hand-off and both partitions'.
if wanted model && [[ " $levels " == *" ltm_top "* ]]; then
  python3 scripts/handoff_check.py wrapper --dir "$dir" --wrapper "$work/ltm_top_model.v"
  start ltm_top.merge python3 scripts/flat_timing.py --netlist "$dir/ltm_top/ltm_top.v" \
    --top "$dir/ltm_top/ltm_top.spef" --partition ltm_lane="$dir/ltm_lane/ltm_lane.spef" \
    --partition ltm_grid="$dir/ltm_grid/ltm_grid.spef" --out "$work/flat.spef"
  for corner in SS FF; do
    start ltm_top.model_$corner env PORT_VIEW=model CORNER=$corner HANDOFF_DIR=$dir WRAPPER="$work/ltm_top_model.v" \
      PORT_FIGURES="$work/ports_model_$corner.txt" sta -no_init -no_splash -exit scripts/handoff_ports.tcl
    start ltm_top.views_$corner env PORT_VIEW=views CORNER=$corner HANDOFF_DIR=$dir \
      PORT_FIGURES="$work/ports_views_$corner.txt" sta -no_init -no_splash -exit scripts/handoff_ports.tcl
  done
  wait
  running=0
  if [ "$(cat "$work/ltm_top.merge.status")" = 0 ]; then
    for corner in SS FF; do
      start ltm_top.flat_$corner env PORT_VIEW=flat CORNER=$corner HANDOFF_DIR=$dir FLAT_SPEF="$work/flat.spef" \
        PORT_FIGURES="$work/ports_flat_$corner.txt" BOUNDARY_FIGURES="$work/boundary_$corner.txt" \
        sta -no_init -no_splash -exit scripts/handoff_ports.tcl
    done
  fi
fi
wait

# SESSION OUTCOMES
# Errors stop a session. Warnings fail it too, except the black boxes of taps, decaps and fillers, which have
# no timing model, and warnings of the SDC itself, which its own item reports.
for name in "${sessions[@]}"; do
  level=${name%%.*}
  status=$(cat "$work/$name.status" 2>/dev/null || echo missing)
  unexpected=$(sed '/^BEGIN SDC$/,/^END SDC$/d' "$work/$name.log" 2>/dev/null | grep -E "^(Error|Warning|\[ERROR|\[WARNING|Traceback)" \
    | grep -vE "^Warning 198: .*module (TAPCELL|DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_[A-Z]+ not found" \
    | grep -vE "^\[WARNING ORD-2011\] LEF master (TAPCELL|DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_[A-Z]+ has no liberty cell")
  if [ "$status" != 0 ]; then
    report $level < <(echo "FAIL session ${name#*.}: ended with status $status, $(grep -m1 -E "^(Error|\[ERROR)" "$work/$name.log")")
  elif [ -n "$unexpected" ]; then
    report $level < <(echo "FAIL session ${name#*.}: $(echo "$unexpected" | wc -l) messages, first $(echo "$unexpected" | head -1)")
  fi
done

# ITEMS
# A helper that stops without its verdicts fails the item.
item() {
  local level=$1 check=$2 output status
  output=$(python3 scripts/handoff_check.py $check --level $level --dir "$dir" --work "$work" "${sdc_arguments[@]}" 2>&1)
  status=$?
  report $level < <(echo "$output" | grep -E "^(PASS|FAIL) ")
  if [ $status != 0 ] || ! echo "$output" | grep -qE "^(PASS|FAIL) "; then
    report $level < <(echo "FAIL $check: the check stopped with status $status, $(echo "$output" | tail -1)")
  fi
}

for level in $levels; do
  wanted files && item $level files
  wanted hashes && item $level hashes
  wanted views && item $level views
  wanted views && wanted liberty && item $level ports
  wanted liberty && item $level liberty
  wanted netlist && item $level netlist
  wanted sdc && item $level sdc
  if wanted model && [ $level = ltm_top ]; then
    item $level model
    for table in model_against_flat boundaries; do
      [ -s "$work/$table.rpt" ] && cat "$work/$table.rpt"
    done
  fi
done

echo "handoff_check: $passed passed, $failed failed"
[ $failed = 0 ]
