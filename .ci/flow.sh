#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${CI_THREADS:-8}

# function: lock, descriptions, bench, coverage and mutants of the RTL as it now stands, which is
# release 1.4's patched copy with the SRAM clock gates and the register crossings' reset handling.
# Its configuration reads the kit update's Liberty
make THREADS=$threads kit
make eco-rtl
make lp-rtl
.ci/signoff_only.sh signoff/palani_bp_lp.toml build/ci/function -j "$threads" \
  --only lock,design,bench,coverage,mutants

# planted faults of the SRAM clock gates, because an open gate changes no port and sign-off sets
# its mutant aside
tests/cases/sram_clock_faults.py --work build/ci/sram_clock_faults --jobs "$threads" --threads 1

# stale SRAM read data poisoned in copies of the macro models, and planted consumers that use it
tests/cases/stale_read_poison.py --work build/ci/stale_read_poison --jobs "$threads" --threads 1

# release 1.1's RTL and the frozen RTL keep their bench runs. Their coverage and mutants are left to
# the run above, since they differ from it in the SRAM wrappers and, for the frozen RTL, one line
.ci/signoff_only.sh signoff/palani_bp_outputs_eco.toml build/ci/function_outputs -j "$threads" --only lock,design,bench
make DESIGN=palani_bp THREADS=$threads four-state-outputs
.ci/signoff_only.sh signoff/palani_bp.toml build/ci/function_frozen -j "$threads" --only lock,design,bench
.ci/signoff_only.sh signoff/view_engine.toml build/ci/engine_design --only lock,design

# partition: placement, floorplan and scan check, equivalence, early sign-off
make DESIGN=view_engine THREADS=$threads place
make DESIGN=view_engine THREADS=$threads report
make DESIGN=view_engine check
rotated=$(tests/cases/rotated_macro.sh build/view_engine/5_place.def build/ci/rotated_macro.def)
if make DESIGN=view_engine check CHECK_DEF=$rotated; then
  echo "ci: the floorplan check passed a layout with a rotated SRAM"
  exit 1
fi
make DESIGN=view_engine THREADS=$threads equivalence
.ci/signoff_only.sh signoff/view_engine.toml build/ci/engine_early --early build/view_engine/5_place.def

# release 1.2 partition: placement on 1.1's floorplan, the comparison with 1.0's placement, whose
# floorplan 1.1 kept, and its planted faults, equivalence with the RTL and early sign-off
make DESIGN=view_engine THREADS=$threads lp-place
# SRAM clock gates of the placed netlist, after their planted faults in a copy of it
tests/cases/sram_gate_netlist_faults.py build/lp/view_engine/5_place.v --expect 8 --work build/ci/sram_gate_faults
python3 scripts/check_sram_gates.py build/lp/view_engine/5_place.v --expect 8
make DESIGN=view_engine lp-floorplan-compare COMPARE_STAGE=5_place COMPARE_REFERENCE=build/view_engine/5_place.def
make DESIGN=view_engine lp-floorplan-compare-faults COMPARE_STAGE=5_place COMPARE_REFERENCE=build/view_engine/5_place.def
make DESIGN=view_engine THREADS=$threads lp-equivalence
.ci/signoff_only.sh signoff/view_engine_lp.toml build/ci/lp_engine_early --early build/lp/view_engine/5_place.def

# the partition's views, which the top places
make DESIGN=view_engine THREADS=$threads views
# the hand-off script refuses a set without a view
tests/cases/handoff_missing.sh build/view_engine view_engine
# the hand-off carries each mode's SDC as the sign-off configuration names it, and refuses a
# configuration whose mode names a missing SDC or none
tests/cases/handoff_modes.sh view_engine

# top: placement, floorplan and scan check, equivalence, early sign-off
make DESIGN=palani_bp THREADS=$threads place
make DESIGN=palani_bp THREADS=$threads report
make DESIGN=palani_bp check
make DESIGN=palani_bp THREADS=$threads equivalence
.ci/signoff_only.sh signoff/palani_bp.toml build/ci/top_early --early build/palani_bp/5_place.def
