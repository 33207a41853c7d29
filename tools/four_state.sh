#!/bin/bash
set -u
cd "$(dirname "$0")/.."

poppy=${POPPY:-poppy}
threads=${THREADS:-4}
build=${FOUR_STATE_BUILD:-build/four_state}
patch_file=
netlists=()

while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      patch_file=$2
      if [ ! -f "$patch_file" ]; then
        echo "four-state: no patch file '$patch_file'"
        exit 1
      fi
      shift 2
      ;;
    --netlist)
      netlists+=("$2")
      shift 2
      ;;
    *)
      echo "usage: $0 [--patch FILE] [--netlist TOP.v --netlist PARTITION.v ...]"
      exit 2
      ;;
  esac
done

rm -rf "$build"
mkdir -p "$build"

# a patch may change the testbench as well as the RTL, so both are copied and listed from the copy
files=tb/palani_bp_tb.f
if [ -n "$patch_file" ]; then
  cp -r rtl tb "$build/"
  if ! patch -s -d "$build" -p1 -F 0 -r - < "$patch_file"; then
    echo "four-state: $patch_file does not apply"
    exit 1
  fi
  sed -e "s#^-y rtl\$#-y $build/rtl#" -e "s#^-y tb/#-y $build/tb/#" -e "s#^rtl/#$build/rtl/#" \
    -e "s#^tb/#$build/tb/#" tb/palani_bp_tb.f > "$build/files.f"
  files=$build/files.f
fi

# Netlists in place of the RTL: the kit's cell models, the SRAM models and the bench's packages,
# with each netlist copied as the scan shift simulation copies it (flop outputs delayed by
# 10 ps, cells of every Vt on the RVT models)
if [ ${#netlists[@]} -gt 0 ]; then
  if ! python3 scripts/netlist_simulation.py --build "$build" --files "$build/files.f" "${netlists[@]}"; then
    echo "four-state: FAIL, the netlists could not be prepared"
    exit 1
  fi
  files=$build/files.f
fi

# every register and memory starts unknown, and the bench's port checks stop the run on an unknown
# control output once the reset has acted in its domain
log=$build/power_up.log
"$poppy" sim -f "$files" --top palani_bp_tb --threads "$threads" --seed 1 ${netlists:+-nospecify} \
  +test=power_up +period_ns=0.9375 > "$log" 2>&1
code=$?

last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -i -e 'BENCH FAIL' -e 'error' "$log"; then
  echo "four-state: pass, no unknown control output after reset ($(grep '^FIGURE cycles' "$log"))"
  exit 0
fi
grep -m 5 -i -e 'error' -e 'BENCH FAIL' "$log"
echo "four-state: FAIL (exit $code), see $log"
exit 1
