#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/tb
mkdir -p "$build"

# ssn_clock_gate instantiates the kit's ICG cell, so its model is read where it lies
kit_cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# the sign-off builds the bench with unique X values and split output files, so this build does too
if ! verilator --binary --timing -Wno-fatal -j "${BENCH_JOBS:-8}" --top-module ssn_tile_tb --Mdir "$build/obj" -o ssn_tile_tb \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    rtl/*.sv macros/*.v "$kit_cells" tb/ssn_tile_tb.sv > "$build/verilator.log" 2>&1; then
  grep -E '%Error' "$build/verilator.log" | head -20
  echo "build failed, see $build/verilator.log"
  exit 1
fi

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
  runs=("${@/#/+test=}")
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=${plusargs#+test=}
  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/ssn_tile_tb" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  total=$((total + milliseconds))
  last=$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -1)
  printf '%-14s %3d.%03d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000)) "$last"
  grep -E '^FIGURE ' "$log" || true
  if [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    failed=$((failed + 1))
  fi
done

printf 'all runs: %d.%03d s, %d failed\n' $((total / 1000)) $((total % 1000)) "$failed"
[ "$failed" -eq 0 ]
