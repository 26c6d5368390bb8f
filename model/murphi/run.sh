#!/usr/bin/env bash
# Protocol model checks
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir="$root/model/murphi"
build="${BUILD:-build}"
case "$build" in
  /*) ;;
  *) build="$root/$build" ;;
esac
out="$build/model"
threads=2

# Check the tools
for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out"

# Compare the protocol steps of the two models
section() {
  awk '/^-- slot protocol$/,/^-- end of slot protocol$/' "$source_dir/$1.m"
}
section slot_protocol > "$out/protocol_section.m"
section slot_pipeline > "$out/pipeline_section.m"
if [ ! -s "$out/protocol_section.m" ]; then
  echo "FAIL: no slot protocol section in slot_protocol.m"
  exit 1
fi
if ! diff -u "$out/protocol_section.m" "$out/pipeline_section.m" > "$out/section.diff"; then
  echo "FAIL: the slot protocol sections of the two models differ ($out/section.diff)"
  exit 1
fi
echo "slot protocol section: the same in both models"

failed=0
for model in slot_protocol slot_pipeline; do
  log="$out/$model.log"

  # Generate and build the verifier
  echo "$model: generating the verifier"
  if ! rumur --threads "$threads" --output "$out/$model.c" "$source_dir/$model.m" > "$out/$model.rumur.log" 2>&1; then
    cat "$out/$model.rumur.log"
    echo "$model: FAIL (rumur)"
    failed=1
    continue
  fi
  echo "$model: compiling"
  if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
    echo "$model: FAIL (compiler)"
    failed=1
    continue
  fi

  # Check the model
  echo "$model: checking with $threads threads"
  start=$(date +%s)
  status=0
  "$out/$model" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E '^\s*cover ' "$log" || true
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$model: PASS, ${states:-state count missing}, ${seconds} s"
  else
    grep -A2 'error trace for the error' "$log" | tail -1 || true
    grep -E 'violated|not hit' "$log" || true
    echo "$model: FAIL, ${states:-state count missing}, ${seconds} s, trace in $log"
    failed=1
  fi
done

exit "$failed"
