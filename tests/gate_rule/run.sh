#!/usr/bin/env bash
# Macro clock rule on broken copies
set -u
cd "$(dirname "$0")/../.."

usage="usage: run.sh WORK SOURCE_PATCH..."
work="${1:?$usage}"
shift
[ $# -gt 0 ] || { echo "$usage"; exit 2; }
sources=("$@")
run_args=(+test=workload +period_ns=1.0)

# Fail at once on what is missing
if [ -z "${SIM:-}" ] || [ -z "${SIM_BENCH_FLAGS:-}" ]; then
  echo "gate-rule: SIM or SIM_BENCH_FLAGS is not set, run this through make"
  exit 1
fi
broken=(tests/gate_rule/*.patch)
if [ ! -f "${broken[0]}" ]; then
  echo "gate-rule: no broken copies in tests/gate_rule"
  exit 1
fi

# Patch a copy, list its bench and RTL files and run the workload on it from
# the root, where the bench finds its cases
simulate() {
  local name="$1"
  shift
  local copy="$work/$name"
  if ! bash scripts/eco_sources.sh "$copy" "${sources[@]}" "$@" > "$copy.sources.log" 2>&1; then
    echo "gate-rule: $name: the sources did not patch, see $copy.sources.log"
    return 2
  fi
  if ! python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["bench"]["files"] + design["files"]))' "$copy/design.json" > "$copy/files.f"; then
    echo "gate-rule: $name: no file list from $copy/design.json"
    return 2
  fi
  $SIM sim $SIM_FLAGS $SIM_BENCH_FLAGS -f "$copy/files.f" --top ire_tb --seed 1 \
    --timescale 1ns/1ps "${run_args[@]}" > "$copy.log" 2>&1
}

mkdir -p "$work"
status=0

# The copy with nothing broken must pass
echo "gate-rule: running the workload on release 1.5's sources"
simulate intact
result=$?
if [ $result -eq 0 ] && tail -n 3 "$work/intact.log" | grep -q "^BENCH PASS$"; then
  echo "gate-rule: intact: BENCH PASS"
else
  echo "gate-rule: intact: FAIL, see $work/intact.log"
  grep -m 5 "ERROR" "$work/intact.log"
  status=1
fi

# Each broken copy must stop at the rule, with the first error naming a port
for patch in "${broken[@]}"; do
  name=$(basename "$patch" .patch)
  echo "gate-rule: running the workload on $name, which must fail"
  simulate "$name" "$patch"
  result=$?
  first=$(grep -m 1 "ERROR" "$work/$name.log" 2>/dev/null)
  if [ $result -eq 2 ]; then
    status=1
  elif [ $result -eq 0 ] && grep -q "^BENCH PASS$" "$work/$name.log"; then
    echo "gate-rule: $name: the copy passed"
    status=1
  elif [[ "$first" =~ ERROR\ macro\ clock:\ ire_tb\.dut\.[^\ ]+\.(clk|rclk|wclk)\  ]]; then
    echo "gate-rule: $name: failed as it must"
    echo "gate-rule:   $first"
  else
    echo "gate-rule: $name: failed for another reason, see $work/$name.log"
    echo "gate-rule:   ${first:-no error printed}"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "gate-rule: the intact copy passed and all ${#broken[@]} broken copies failed at the rule"
fi
exit $status
