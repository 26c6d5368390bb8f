#!/usr/bin/env bash
# Four-state check of the outputs after reset
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: xcheck.sh [--skip-reset rst_core_n|rst_pkt_n|hresetn] [NETLIST]"
skipped=""
if [ "${1:-}" = "--skip-reset" ]; then
  skipped="${2:?$usage}"
  shift 2
fi
pnr="${BUILD:-build}/pnr"
default_netlist="$pnr/final.v"
[ -f "$default_netlist" ] || default_netlist="$pnr/3_place.v"
netlist="${1:-$default_netlist}"
[ $# -le 1 ] || { echo "$usage"; exit 2; }

# Fail at once on what is missing
if [ -z "${SIM:-}" ]; then
  echo "xcheck: SIM is not set, run this through make"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "xcheck: $netlist is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

build="${BUILD:-build}/own/xcheck"
[ -z "$skipped" ] || build="$build-without-$skipped"
mkdir -p "$build"
echo "xcheck: netlist $netlist, work in $build"

# Write the cells of each threshold flavor
python3 tests/scan/netlist.py cells "$netlist" --out "$build/cells.v"

# List the sources, the kit's models where they lie
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
{
  ls "$models"/asap7sc7p5t_*.v
  echo "$models/empty.v"
  echo "$build/cells.v"
  ls rtl/macros/*.sv
  echo "$netlist"
  echo tests/xcheck/xcheck_tb.sv
} > "$build/files.f"

# Simulate the resets from X and the idle bus in four states
plusargs=()
[ -z "$skipped" ] || plusargs+=("+skip_reset=$skipped")
echo "xcheck: simulating"
start=$(date +%s)
set +e
$SIM sim $SIM_FLAGS -f "$build/files.f" --top xcheck_tb --seed 1 -nospecify --timescale 1ns/1ps \
  "${plusargs[@]}" 2>&1 | tee "$build/sim.log" | grep --line-buffered '^xcheck:'
status=${PIPESTATUS[0]}
set -e
echo "xcheck: simulation took $(( $(date +%s) - start )) s, exit $status"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  tail -n 20 "$build/sim.log"
  echo "xcheck: the simulation gave no verdict, see $build/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[ $status -eq 0 ] && [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
