#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

netlist=$(realpath "$1")
synthesis=$(realpath "$2")
work=$3
threads=$4
shift 4
parameters=("$@")

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

# Work in the real folder, since eqcheck refuses a path through a link
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equiv: proving $netlist in $work"

# Read the Liberty that synthesis read, and any that EQUIV_LIBERTY adds
# (space-separated), such as the flavors that the layout swaps cells to
mapfile -t liberty < "$synthesis/liberty.txt"
if [ -n "${EQUIV_LIBERTY:-}" ]; then
  read -ra extra <<< "$EQUIV_LIBERTY"
  liberty+=("${extra[@]}")
fi
libraries=()
for file in "${liberty[@]}"; do
  libraries+=(--lib "$file")
done

# Write the reference from the RTL without the scan outputs. EQUIV_RTL
# names another RTL folder, such as the patched copy of a change.
overrides=()
for parameter in "${parameters[@]}"; do
  overrides+=(-G "$parameter")
done
echo "equiv: writing the reference"
"${SYNTH:-gatesyn}" ref --top ire "${libraries[@]}" "${overrides[@]}" --ignore-assertions \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${EQUIV_RTL:-rtl}"/*.sv 2> "$work/ref.log" || { cat "$work/ref.log"; exit 1; }

# Take the scan outputs off a copy of the netlist, since the chains drive them.
# EQUIV_NAMES lists instances that implement registers of the reference under
# other names, such as spare flip-flops, which the copy takes the names of.
names=()
if [ -n "${EQUIV_NAMES:-}" ]; then
  names=(--rename "$(realpath "$EQUIV_NAMES")")
fi
python3 "$here/drop_ports.py" "$netlist" "$work/in/net.v" --top ire --port scan_out "${names[@]}"

# Copy the synthesis stages as hints
cp -r "$synthesis/stages" "$work/in/stages"

# Let an x of the RTL take any value where the reference has one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference has unknown values, so golden_x is dont_care"
fi

# Write the job
quoted=$(printf "'%s', " "${liberty[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ire'
verilog_design2_top: 'ire'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_core, clk_pkt, hclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run it, and pass only on a proof
echo "equiv: running eqcheck"
cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > run.out 2>&1 || status=$?
grep -F 'Verdict:' run.out || tail -n 20 run.out
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL (eqcheck exit $status)"
  exit 1
fi
echo "equiv: PASS"
