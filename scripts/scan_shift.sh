#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scan_shift.sh [--swap] [NETLIST [CHAIN_LIST]]"
swap=0
if [ "${1:-}" = "--swap" ]; then
  swap=1
  shift
fi
pnr="${BUILD:-build}/pnr"
default_netlist="$pnr/final.v"
[ -f "$default_netlist" ] || default_netlist="$pnr/3_place.v"
netlist="${1:-$default_netlist}"
chain_list="${2:-$pnr/scan_chains.txt}"
[ $# -le 2 ] || { echo "$usage"; exit 2; }

# Fail at once on what is missing
if [ -z "${SIM:-}" ]; then
  echo "scan: SIM is not set, run this through make"
  echo "0 passed, 1 failed"
  exit 1
fi
for input in "$netlist" "$chain_list"; do
  if [ ! -f "$input" ]; then
    echo "scan: $input is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

build="${BUILD:-build}/own/scan"
[ $swap = 0 ] || build="$build-swapped"
mkdir -p "$build"
echo "scan: netlist $netlist, chains $chain_list, work in $build"

# Write the copy with two links swapped
if [ $swap = 1 ]; then
  python3 tests/scan/netlist.py swap "$netlist" --chains "$chain_list" --out "$build/swapped.v"
  netlist="$build/swapped.v"
fi

# Trace the chains and write the cells of each threshold flavor
python3 tests/scan/netlist.py chains "$netlist" --chains "$chain_list" --out "$build/chains.txt"
python3 tests/scan/netlist.py cells "$netlist" --out "$build/cells.v"

# List the sources, the kit's models where they lie
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
{
  ls "$models"/asap7sc7p5t_*.v
  echo "$models/empty.v"
  echo "$build/cells.v"
  ls rtl/macros/*.sv
  echo "$netlist"
  echo tests/scan/scan_tb.sv
} > "$build/files.f"

# Shift every chain in four states from X
echo "scan: simulating"
start=$(date +%s)
set +e
$SIM sim $SIM_FLAGS -f "$build/files.f" --top scan_tb --seed 1 -nospecify --timescale 1ns/1ps \
  "+chains=$build/chains.txt" 2>&1 | tee "$build/sim.log" | grep --line-buffered '^scan:'
status=${PIPESTATUS[0]}
set -e
echo "scan: simulation took $(( $(date +%s) - start )) s, exit $status"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  tail -n 20 "$build/sim.log"
  echo "scan: the simulation gave no verdict, see $build/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[ $status -eq 0 ] && [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
