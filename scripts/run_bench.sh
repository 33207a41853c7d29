#!/bin/bash
# Builds the testbench once and runs every test. Pass test names to run only those.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=passes"
  "+test=edges"
  "+test=backpressure"
  "+test=lockstep"
  "+test=ring"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=protocol"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -f tb/palani_bp_tb.f --top-module palani_bp_tb -Mdir "$build/obj" -o palani_bp_tb > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "testbench build failed"
  exit 1
fi

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$(echo "$plusargs" | sed 's/+test=\([a-z_]*\).*/\1/')"; then
    continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/obj/palani_bp_tb" +verilator+error+limit+50 $plusargs +period_ns=0.9375 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    printf 'pass  %-24s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf 'FAIL  %-24s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 3 -e 'Error' -e 'FAIL' "$log" | tr '\n' ' ' | cut -c1-300)"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "$failed runs failed"
  exit 1
fi
echo "all runs passed"
