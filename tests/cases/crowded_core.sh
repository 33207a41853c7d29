#!/bin/sh
# writes a copy of a placed DEF in which every second gate outside the scan chains is placed twice, which
# lifts utilization past the target that the floorplan check holds
set -eu
source=${1:-build/view_engine/5_place.def}
target=${2:-build/view_engine/tests/crowded_core.def}
mkdir -p "$(dirname "$target")"
awk '
  function logic_cell(line) {
    return line ~ /^ *- [^ ]+ [^ ]+ .*;$/ && line !~ /^ *- [^ ]+ (TAPCELL|FILLER|DECAP|SDF|fakeram)/
  }

  FNR == NR {
    if (/^COMPONENTS/) inside = 1
    else if (/^END COMPONENTS/) inside = 0
    else if (inside && logic_cell($0) && ++seen % 2 == 0) extra++
    next
  }

  /^COMPONENTS [0-9]+ ;$/ { print "COMPONENTS " ($2 + extra) " ;"; inside = 1; next }
  /^END COMPONENTS/ { inside = 0 }
  { print }
  inside && logic_cell($0) && ++count % 2 == 0 {
    start = index($0, "- ") + 2
    print substr($0, 1, start - 1) $2 "_copy" substr($0, start + length($2))
  }
' "$source" "$source" > "$target"
grep -q '_copy ' "$target"
echo "$target"
