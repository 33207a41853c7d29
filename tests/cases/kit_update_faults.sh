#!/bin/bash
# runs the kit update on bad inputs, each of which must stop it with its own message
set -u
cd "$(dirname "$0")/../.."
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
updated=${1:-build/kit/asap7_update}
work=${2:-build/kit/faults}
banned='*xp33_* AOI333* OAI333*'
capacitance='M1=1.10 M2=1.10 M3=1.10 M4=1.10 M5=1.10 M6=1.06 M7=1.06 signal=1.10 clock=1.10'
rm -rf "$work"
mkdir -p "$work"
failed=0

expect_failure() {
  local name=$1 message=$2 source=$3 cells=$4 factors=$5
  local output=$work/$name
  if python3 scripts/kit_update.py --source "$source" --output "$output" --banned "$cells" \
      --capacitance $factors > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the update ran"
    failed=1
  elif ! grep -q -- "$message" "$work/$name.log"; then
    echo "FAIL $name: stopped without '$message'"
    tail -n 3 "$work/$name.log"
    failed=1
  elif [ -e "$output" ]; then
    echo "FAIL $name: left a copy at $output"
    failed=1
  else
    echo "refused $name: $(tail -n 1 "$work/$name.log")"
  fi
}

# platforms with one file missing or damaged, linked to the installed one elsewhere
damaged_platform() {
  local folder=$work/$1.platform
  cp -rs "$(realpath "$platform")" "$folder"
  echo "$folder"
}

expect_failure pattern "banned pattern matches no cell: AOI444\*" "$platform" "$banned AOI444*" "$capacitance"
expect_failure layer "M12, which is no routing layer" "$platform" "$banned" "$capacitance M12=1.10"
expect_failure setrc_layer "no capacitance for M8" "$platform" "$banned" "$capacitance M8=1.10"

missing=$(damaged_platform missing)
rm "$missing/setRC.tcl"
expect_failure missing "platform file missing: .*setRC.tcl" "$missing" "$banned" "$capacitance"

liberty=$(damaged_platform liberty)
library=$liberty/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz
zcat "$library" | head -n -1 | gzip > "$library.cut"
rm "$library"
mv "$library.cut" "$library"
expect_failure liberty "library group not closed" "$liberty" "$banned" "$capacitance"

rules=$(damaged_platform rules)
rm "$rules/rcx_patterns.rules"
awk '/^Metal 3 OVER 2$/ { cut = 1 } cut && /^[0-9]/ && !done { $4 = ""; done = 1 } { print }' \
  "$platform/rcx_patterns.rules" > "$rules/rcx_patterns.rules"
expect_failure rules "unparsed row" "$rules" "$banned" "$capacitance"

if [ -e "$updated/KIT_UPDATE" ]; then
  expect_failure updated_source "already holds the kit update" "$updated" "$banned" "$capacitance"
  python3 scripts/kit_update.py --source "$platform" --output "$updated" --banned "$banned" \
    --capacitance $capacitance > "$work/updated_output.log" 2>&1
  if [ $? -ne 0 ] && grep -q "it already holds the kit update" "$work/updated_output.log"; then
    echo "refused updated_output: $(tail -n 1 "$work/updated_output.log")"
  else
    echo "FAIL updated_output: an updated copy was not refused"
    failed=1
  fi
else
  echo "FAIL updated: no updated copy at $updated (make kit first)"
  failed=1
fi

exit $failed
