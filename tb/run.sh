#!/usr/bin/env bash
# Testbench runs
set -u
cd "$(dirname "$0")/.."

lanes="${LANES:-8}"
defines=""
case "$lanes" in
  8) build="${BUILD:-build}/bench" ;;
  4)
    build="${BUILD:-build}/bench-lanes4"
    defines="-DIRE_TB_LANES4"
    ;;
  *)
    echo "bench: LANES must be 8 or 4, not $lanes"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac
# Take the runs from the design description, which the sign-off also reads
if ! runs=$(python3 -c '
import json
plusargs = json.load(open("design.json"))["bench"]["plusargs"]
print(" ".join(entry.split("=", 1)[1] for entry in plusargs))'); then
  echo "bench: no runs read from design.json"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ $# -gt 0 ]; then
  runs="$*"
fi

# Build once
mkdir -p "$build"
echo "bench: building in $build"
echo "bench: $lanes lanes"
files="tb/ire_tb_pkg.sv tb/ire_tb_ahb.sv tb/ire_tb_ahb_check.sv tb/ire_tb_egress.sv"
files="$files tb/ire_tb_pass.sv tb/ire_tb_model.sv tb/ire_tb.sv tb/cells/*.sv"
files="$files rtl/*.sv rtl/macros/*.sv"

# Add the crossing checks, which reach inside the RTL and so stay out of the
# sign-off bench of design.json
files="$files tb/ire_tb_crossing.sv"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ire_tb $defines -Mdir "$build/obj" $files > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each and read its verdict
passed=0
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/Vire_tb" "+test=$run" +period_ns=1.111 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "bench: %-12s %s  %5.1f s\n" "$run" "$verdict" "$seconds"
  grep "^FIGURE" "$log" | sed 's/^/bench:   /'
  if [ $verdict = FAIL ]; then
    grep -m 5 "ERROR\|%Error" "$log" | sed 's/^/bench:   /'
    if [ -f tb/pending ] && grep -q "^ire:bench:$run " tb/pending; then
      echo "bench:   listed in tb/pending"
    fi
  fi
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "bench: runs took %.1f s\n" "$seconds"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
