#!/bin/bash
# The hand-off script must carry, for each mode, the SDC that the level's sign-off configuration
# reads, under DESIGN.MODE.sdc, and must refuse a configuration whose mode names a missing SDC or
# none. The views are stand-in files, since only the SDC are judged. Usage:
# tests/cases/handoff_modes.sh DESIGN
set -uo pipefail
design=$1
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
build=$scratch/build
mkdir -p "$scratch/kit" "$build/views" "$build/reports"
for view in 8_final.gds 8_final.def 8_final.v views/$design.lef views/${design}_ss.lib views/${design}_tt.lib \
  views/${design}_ff.lib reports/8_final.func.spef; do
  echo "stand-in for $view" > "$build/$view"
done

# three modes with distinct files: each must arrive under its mode's name
cat > "$scratch/modes.toml" <<TOML
[[mode]]
name = "func"
sdc = ["constraints/$design.shift.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palani_bp.lp.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/$design.func.sdc"]
TOML
if ! python3 scripts/handoff.py --design "$design" --build "$build" --kit "$scratch/kit" \
  --signoff "$scratch/modes.toml" --out "$scratch/out" > "$scratch/log" 2>&1; then
  cat "$scratch/log"
  echo "handoff_modes: the hand-off script refused a configuration with three modes"
  exit 1
fi
for pair in func:constraints/$design.shift.sdc shift:constraints/palani_bp.lp.shift.sdc \
  capture:constraints/$design.func.sdc; do
  mode=${pair%%:*}
  source=${pair#*:}
  if ! cmp -s "$scratch/out/$design.$mode.sdc" "$source"; then
    echo "handoff_modes: $design.$mode.sdc is not $source, which the configuration names for mode $mode"
    exit 1
  fi
done
if [ "$(ls "$scratch/out"/*.sdc | wc -l)" -ne 3 ]; then
  echo "handoff_modes: the hand-off holds SDC files of no mode: $(ls "$scratch/out"/*.sdc)"
  exit 1
fi

# a mode whose SDC is missing, and a configuration without modes, are refused
sed 's|constraints/palani_bp.lp.shift.sdc|constraints/no_such_mode.sdc|' "$scratch/modes.toml" > "$scratch/missing.toml"
echo 'name = "no modes"' > "$scratch/none.toml"
for bad in missing none; do
  if python3 scripts/handoff.py --design "$design" --build "$build" --kit "$scratch/kit" \
    --signoff "$scratch/$bad.toml" --out "$scratch/bad" 2> "$scratch/err"; then
    echo "handoff_modes: the hand-off script accepted the configuration $bad.toml"
    exit 1
  fi
  echo "handoff_modes: refused $bad.toml as it should: $(cat "$scratch/err")"
done
echo "handoff_modes: each mode's SDC is the configuration's"
