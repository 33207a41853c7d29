#!/bin/bash
# signoff_only.sh CONFIG OUT ARGS...: a partial sign-off run that fails on any failed check
set -uo pipefail
config=$1
out=$2
shift 2

mkdir -p "$(dirname "$out")"
log=$out.log
signoff run "$config" --out "$out" "$@" 2>&1 | tee "$log" | grep -v '^        note'
code=${PIPESTATUS[0]}

verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
if [ $code -ne 0 ] || grep -q -E '^(FAIL|ERROR) ' "$log" || ! echo "$verdict" | grep -q -E '^SIGNOFF (PASS|PARTIAL)'; then
  echo "ci: $config $*: failed (exit $code): ${verdict:-no verdict}"
  exit 1
fi
