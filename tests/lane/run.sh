#!/usr/bin/env bash
# Lane unit test

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

build="${BUILD:-build}/lane"
verilator="${VERILATOR:-verilator}"
seed="${LANE_SEED:-1}"
count="${LANE_COUNT:-240000}"
mkdir -p "$build"

echo "lane: writing vectors (seed $seed)"
python3 "$here/gen_vectors.py" --seed "$seed" --count "$count" -o "$build/lane.vec"

echo "lane: building the testbench in $build"
$verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module lane_tb --Mdir "$build/obj" -o lane_tb \
  rtl/ire_lane.sv rtl/ire_clock_gate.sv \
  tests/lane/icg_model.sv tests/lane/lane_tb.sv \
  > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }

echo "lane: running"
"$build/obj/lane_tb" +vectors="$build/lane.vec" | tee "$build/run.log"

# Pass only on a summary line with no miss
grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/run.log"
