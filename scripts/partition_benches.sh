#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
rtl=rtl
out=build/partition_benches
jobs=2
names=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    lane | grid) names+=("$1"); shift ;;
    *) echo "FAIL partition_benches: unknown argument $1"; exit 1 ;;
  esac
done
[ "${#names[@]}" -gt 0 ] || names=(lane grid)

fail() {
  echo "FAIL partition_benches: $*"
  exit 1
}

for tool in verilator timeout make; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
for folder in common lane grid; do
  [ -d "$rtl/$folder" ] || fail "no RTL folder $rtl/$folder"
done
mkdir -p "$out" || fail "cannot write $out"

# RUNS
declare -A runs=(
  [lane]="+test=frames +lane=1;+test=drain +lane=3 +seed=2;+test=frames +lane=0 +seed=5"
  [grid]="+test=traffic;+test=resets +seed=2;+test=traffic +seed=3"
)

# BUILD
# The C++ is compiled without optimization, since each run is shorter than the compile time it saves. Loops
# stay rolled, because unrolled bank loops in every inlined task of the grid testbench made its C++ take over a
# minute to compile, against about 12 s rolled.
build() {
  local name=$1
  local folder=$out/$name
  rm -rf "$folder/obj"
  mkdir -p "$folder"
  timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --threads 1 -j "$jobs" --unroll-count 4 --Mdir "$folder/obj" \
    --top-module "ltm_${name}_tb" -o bench -Itb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    sim/*.sv sim/*.v "$rtl"/common/*.sv "$rtl/$name"/*.sv tb/ltm_tb_scoreboard.sv tb/ltm_tb_stimulus.sv \
    "tb/ltm_${name}_tb.sv" > "$folder/build.log" 2>&1
  local status=$?
  [ "$status" = 0 ] && [ -x "$folder/obj/bench" ] || { echo "build of ltm_${name}_tb failed, see $folder/build.log"; return 1; }
}

failed=0
passed=0
for name in "${names[@]}"; do
  if ! build "$name"; then
    failed=$((failed + 1))
    continue
  fi

  IFS=';' read -r -a plusargs <<< "${runs[$name]}"
  index=0
  for args in "${plusargs[@]}"; do
    index=$((index + 1))
    log=$out/$name/run$index.log
    read -r -a words <<< "$args"
    timeout 120 "$out/$name/obj/bench" "${words[@]}" > "$log" 2>&1
    status=$?
    result=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$log")
    if [ "$status" != 0 ] || [ "$result" != "BENCH PASS" ] || grep -q -E "^BENCH FAIL|^ERROR|%Error" "$log"; then
      failed=$((failed + 1))
      echo "ltm_${name}_tb $args: FAIL (exit $status, ${result:-no BENCH line}), see $log"
      grep -m4 "^ERROR" "$log"
    else
      passed=$((passed + 1))
      echo "ltm_${name}_tb $args: pass, $(grep -m1 -o "walltime [0-9.]* s" "$log")"
    fi
  done
done

[ "$failed" = 0 ] || fail "$failed of the builds and runs failed"
echo "PASS partition_benches: $passed runs of ${names[*]}"
