#!/usr/bin/env bash
# Patched copy of the released sources
set -euo pipefail
cd "$(dirname "$0")/.."

out="$1"
shift
patches=("$@")

# Copy the released RTL, testbench, cases and design description
echo "eco-sources: copying the released sources into $out"
rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl tb "$out/"
cp -r tests/cases "$out/tests/"
cp design.json "$out/"

# Apply each patch, which must apply exactly
for patch in "${patches[@]}"; do
  echo "eco-sources: applying $patch"
  patch -p1 -d "$out" --no-backup-if-mismatch --fuzz=0 --quiet < "$patch"
done

# Point the copy's design description at the copy
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))


def moved(name):
    return f"{out}/{name}" if name.startswith(("rtl/", "tb/")) else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
json.dump(design, open(path, "w"), indent=2)
print(f"eco-sources: {path} names {len(design['files'])} RTL files and "
      f"{len(design['bench']['plusargs'])} bench runs")
PYTHON
echo "eco-sources: done"
