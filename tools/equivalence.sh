#!/bin/sh
set -eu
folder=$1 top=$2 netlist=$3 stages=$4 rtl=$5 libs=$6 clocks=$7 held=$8 scan_outputs=$9
resets=${10:-}
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
THREADS=${THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below
mkdir -p "$folder"
real=$(cd "$folder" && pwd -P)
rm -rf "$real/in" "$real/pass"
mkdir -p "$real/in"

# the job runs in its own folder, so libraries are given by their real paths
real_libs=""
lib_options=""
for lib in $libs; do
  lib=$(readlink -f "$lib")
  real_libs="$real_libs $lib"
  lib_options="$lib_options --lib $lib"
done
libs=$real_libs
port_options=""
for port in $scan_outputs; do
  port_options="$port_options --remove-port $port"
done

# reference from the RTL, and the netlist without the scan outputs
$GATESYN ref --top "$top" $lib_options $port_options --threads "$THREADS" \
  --findings "$real/in/reference.findings" -o "$real/in/reference.v" $rtl
python3 "$(dirname "$0")/remove_ports.py" "$netlist" "$real/in/netlist.v" $scan_outputs
cp -r "$stages" "$real/in/stages"

# where the RTL leaves a value open, any value of the netlist may stand there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$real/in/reference.findings"; then
  golden_x=dont_care
fi

quoted() {
  printf "'%s'" "$1"
  shift
  for word in "$@"; do
    printf ", '%s'" "$word"
  done
}
constants=""
for port in $held; do
  constants="${constants:+$constants, }$port: 0"
done
# active-low resets held for a few ticks at the start. With two clocks, glitches and
# crossings are left to the crossing checks
extra=""
if [ -n "$resets" ]; then
  reset_map=""
  for port in $resets; do
    reset_map="${reset_map:+$reset_map, }$port: 0"
  done
  extra="reset: {$reset_map}
reset_cycles: 3"
fi
if [ $(echo $clocks | wc -w) -gt 1 ]; then
  extra="$extra
control_rule: off
crossings: best_effort"
fi

cat > "$real/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted $libs)]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quoted $clocks)]
constants: {$constants}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
$extra
JOB

cd "$real"
$EQCHECK --config job.yaml
touch pass
