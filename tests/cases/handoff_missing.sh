#!/bin/bash
# The hand-off script must refuse a build folder that lacks a view: here a copy of a level's
# views with the FF timing view left out. Usage: tests/cases/handoff_missing.sh BUILD DESIGN
set -uo pipefail
build=$1
design=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/build/views" "$scratch/build/reports" "$scratch/kit"
for file in 8_final.gds 8_final.def 8_final.v; do cp "$build/$file" "$scratch/build/"; done
cp "$build/views/$design.lef" "$build/views/${design}_ss.lib" "$build/views/${design}_tt.lib" "$scratch/build/views/"
cp "$build/reports/8_final.func.spef" "$scratch/build/reports/"
if python3 scripts/handoff.py --design "$design" --build "$scratch/build" --kit "$scratch/kit" \
  --signoff "signoff/$design.toml" \
  --out "$scratch/out" 2> "$scratch/err"; then
  echo "handoff_missing: the hand-off script accepted a set without the FF timing view"
  exit 1
fi
grep -q "missing or empty view .*${design}_ff.lib" "$scratch/err" || { cat "$scratch/err"; exit 1; }
echo "handoff_missing: refused as it should: $(cat "$scratch/err")"
