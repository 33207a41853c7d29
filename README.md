# Palani-BP

Palani-BP is a motion-compensated cardiac backprojector for a CT
reconstruction accelerator. It receives detector windows, view matrices,
weights and a displacement field on a 128-bit load stream, backprojects four
views at once into tiles of 2,048 voxels and returns the summed tiles on its
voxel stream. The top level `palani_bp` sequences tiles, warps every voxel by
a blended displacement and accumulates the results of four placed copies of
the hardened partition `view_engine`. It is built on the ASAP7 PDK with
`clk_core` at 1.0667 GHz (0.9375 ns) and a slow configuration ring on
`clk_ring` (10 ns).

![Routed top level: the four view_engine partitions in a 2 x 2 array on the east side, the top's SRAMs and logic in the west strip](doc/images/palani_bp_routed.png)

The specification, the interface and the design review are in `doc/`
(`doc/index.rst`). Run records are in `runs/`, the testbench in `tb/`, and the
tool integration in `tools/` (see `tools/README.rst` for the tools and their
versions).

## Status

Release 1.0 (commit aa63259) is the design signed off at both levels on the
original kit and after the late kit update, which is taken by ECO on the frozen
databases: a clean `make signoff` at 813dff7 (2 h 3 min 41 s) and release runs
(`signoff run --release`) at 1ba1c77 gave SIGNOFF PASS for `view_engine`,
`palani_bp`, `view_engine_eco` and `palani_bp_eco`.

Release 1.1 (commit 81ba8e6) adds a functional ECO at the top's outputs, made
on the kit update's routed top: every `scan_out` bit is 0 while `scan_en` is
0, and `vox_last` is low from the same `clk_core` edge of a core reset as
`vox_valid` (run record *Functional ECO at the outputs*). Its configuration is
`palani_bp_outputs_eco`. A clean `make signoff SIGNOFF_FLAGS=--release` at
81ba8e6, in a clone beside the specification's lock with an empty build
folder, rebuilt both kits' designs and the functional ECO and gave SIGNOFF
PASS for all five configurations as release runs, with every own check
passing, the four-state run on the routed netlists included, in 3 h 0 min 35 s
(`runs/signoff/release.txt`). `signoff/pending` was empty at that release.

Release 1.2, a power recovery of both levels on the updated kit, is being built
in `build/lp` (`make DESIGN=X lp-TARGET`, `make lp-signoff`, configurations
`view_engine_lp` and `palani_bp_lp`; plan in the specification, section "Clock
trees and workload power", and design review R14 to R28). The 1.2 partition is
signed off whole at 89f820b on every check but its power goal: 47.44 mW against
the goal of 43.7 mW (1.1: 48.59 mW), with 870 hold cells (1,916) and 184 clock
buffers (294), run record *Release 1.2 partition*. That goal stands in
`signoff/pending` after two attempts. The SRAMs take 33.6 mW of the partition
and 33.1 mW of the top's own power as sign-off counts them, so both 10% goals
need a third or more of the rest, which layout alone is not expected to reach
(run record *Power of release 1.1*). The 1.2 top is not built in `build/lp`
yet. Its tree stage at d9e9fdf, routed on copies of the 1.2 placement, gave
649 clock buffers (1.1: 896), 261 to 352 ps from the hub to the registers at
SS (aim 330 ps), 1,085 hold cells (2,197) and worst slack -29.5 / +11.2 ps
after the route stage, under the flow's repair constraints. No 1.2 top figure
is signed off.

Releases are named by commit (`doc/releases.rst`), since tags do not travel
with the branch.

The machine's `signoff` command is the project's sign-off; only its SIGNOFF
PASS counts as signed off. `signoff/pending` holds the 1.2 partition's power
goal alone, and no item is waived.

RTL freeze: the RTL is frozen at commit 9867681. From there on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. None was needed for the closure or the kit update. The functional ECO
of release 1.1 is kept as the patch `eco/outputs.patch`, which make applies to
a copy (`eco/README.rst`), so that the frozen RTL and 1.0 rebuild as they were.

Open items and known weaknesses:

- Hold delay cells at the top: 2,197 (SI 131, D 954, other 1,112), against
  the aim of 1,500. Restitching the chains by clock branch after the tree
  took the scan inputs from 5,872 to 131; the rest sit on short functional
  paths to flops (533 D pins), on the SRAMs' data and address inputs
  (273 pins) and inside logic cones (472 pins), counted on the clean run's
  layout. The clock skew behind those paths was not analysed, and no third
  attempt was made. The partition holds
  1,916 (SI 1,004, D 544, other 368). See *Scan chains of the top stitched
  again after the clock tree* in `runs/`.
- The top leaves out every cell that the kit update bans from its first
  synthesis, at a measured 6.3 um2 (0.2%) of cell area (specification,
  section on closure).
- Release 1.0's routed netlists fail the four-state run from power-up
  (`make DESIGN=palani_bp four-state-netlist
  FOUR_STATE_NETLISTS="build/eco/palani_bp/8_final.v build/eco/view_engine/8_final.v"`,
  6,511 errors in 6,513 cycles: 19 `scan_out` bits and one `vox_last` sample
  unknown). This is what release 1.1 removes; its netlists pass the same run
  (`make eco-outputs-four-state`), which `make signoff` now runs.
- The floorplan checks now run on the ECO'd layouts of both levels in
  `make signoff` (`make eco-floorplan`): the start's utilization is judged on
  the frozen layout (partition 56.7%, target 52% within 6) and the ECO'd one
  against the planned 70% at most (partition 58.3%); see
  `runs/floorplan_eco.rst`.
- `vox_data` has no reset and may be unknown while `vox_valid` is low. The
  four-state check covers the control outputs, as in 1.0.
- The partition's own whole sign-off run did not report the M4 spacing
  error that the top's run found inside the partition's mirrored copies
  (design review C8). The fix removed the cause in all four copies; no
  check of the project's own stands in for that rule.
- Mutant survivors that no port shows are answered in `tb/README.rst`.

## Targets and results

The 1.1 column is the top after the functional ECO, from the working build with
the sources of e842259 (run record *Functional ECO at the outputs*); the clean
run of 1.1 is recorded in `runs/README.rst`. Figures of both the original and the ECO'd design come from the clean run at
813dff7 (the original design's figures repeat those of the clean runs at f9ffd63 and
09bf894), unless the source says otherwise. Sign-off figures are from whole `signoff run` executions. Slack is
the worst over every mode and corner that sign-off times; the flow's own
reports add a raised-capacitance SS corner (ss_cap).

| target | limit or goal | view_engine | view_engine, ECO | palani_bp | palani_bp, ECO | 1.1: palani_bp, outputs ECO | source |
|---|---|---|---|---|---|---|---|
| clock `clk_core` 0.9375 ns (1.0667 GHz): sign-off setup / hold | no negative slack | +73.1 / +9.8 ps | +31.2 / +10.1 ps | +45.0 / +10.5 ps | +42.9 / +12.0 ps | +38.5 / +12.0 ps | whole sign-off runs |
| flow report at SS / ss_cap / FF hold | no negative slack | +64.9 / +58.2 / +10.2 ps | +20.9 / +11.3 / +10.8 ps | +18.1 / +16.1 / +12.0 ps | +16.7 / +17.0 / +12.2 ps | +50.2 / +34.4 / +12.2 ps | `make report STAGE=8_final` |
| flat timing across both levels, func: setup SS / hold FF | no negative slack | | | +9.2 / +10.2 ps (shift: +751.7 / +10.2 ps) | +6.2 / +10.8 ps (shift: +748.6 / +10.8 ps) | +20.9 / +10.8 ps (shift: +748.6 / +10.8 ps) | `make DESIGN=palani_bp flat-timing` |
| static drop, VDD / VSS | 2.5% a rail: 0.5% partition, 2.0% top | 0.33% / 0.24% | 0.33% / 0.24% | 1.61% / 1.16% | 1.64% / 1.19% | 1.64% / 1.19% | sign-off ir |
| SLVT share of standard cells | at most 32% at each level (design margin 25%) | 6.0% | 6.3% | 10.5% | 10.5% | 10.5% | `make slvt` |
| banned cells of the kit update | 0 after the ECO | 9,677 | 0 | 0 | 0 | 0 | `make report`, ECO check |
| instances resized or added by the ECO, apart from replacements | at most 4% | | 165 of 32,117 (0.51%) | | 2 of 28,501 (0.01%) | 23 added, 0 resized, moved or removed (basis: 209 instances on the 55 changed nets) | ECO check (`make eco`) |
| cells at synthesis | planned 26,000 / 14,000 (first estimate; 20,400 at the first synthesis) | 26,473 | same netlist | 20,342 | same netlist | 20,365 (the kit update's with the 23 gates) | sign-off figures |
| cells over all levels at synthesis | about 118,000 | | | 126,234 (20,342 + 4 x 26,473) | |  | sign-off figures |
| standard cells placed and routed | | 32,109 | 33,840, with 1,731 added beside replacements | 28,491 | 28,491 | 28,514 | flow reports |
| hold delay cells | aim under 1,500 at the top | 1,916 | | 2,197 (pending aim) | | 2,197 | `scripts/hold_cells.tcl` |
| voxel-view updates a cycle | at least 1.267 | | | 2.0 | | 2.0 | bench workload run, sign-off figures |
| pass efficiency | at least 0.95 | | | 1.0 | | 1.0 | sign-off figures |
| engine latency | at most 34 cycles | 30 | | | |  | `bp_pkg` |
| die | outline frozen at RTL freeze | 97.254 x 135.270 um (13,156 um2, goal at most 13,156) | same | 379.674 x 292.140 um (110,919 um2, goal at most 110,919) | same | same | sign-off goals |
| core utilization | 52% at the start | 53.8% placed, 56.7% final (cells, taps, SRAMs) | | 57.3% with the macros | |  | floorplan checks, flow reports |
| channels between partitions | at most 12 um | | | 11.88 to 11.97 um | same | same | `make DESIGN=palani_bp check` |
| power on the workload (TT) | | 47.7 mW | 48.6 mW | 233.9 mW | 237.5 mW | 237.5 mW | sign-off power |
| port registers: clock latency / skew at SS | | | | 486 to 529 ps / at most 40.0 ps (voxel_in) | |  | `make DESIGN=palani_bp port-clocks` |
| scan chains, shift simulation | 4 / 21 | 4 chains of 1,142 to 1,143 | pass | 21 chains (5 of the top, 16 in partitions) | pass | pass, 21 chains through the gates | `make scan-shift` |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow` by default), the tools listed in `tools/README.rst`,
Verilator, KLayout and Python 3, and the machine's `signoff` command, which
judges every result and is the project's sign-off. Each stage has a make
target, and a stage runs again only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design descriptions, bench, coverage and mutants of the patched RTL (release 1.1) and its four-state run, lock, descriptions and bench of the frozen RTL; both levels through placement with the floorplan checks, equivalence and early sign-off; the release 1.2 partition through placement with its comparison against the 1.1 floorplan and the planted faults of that comparison, equivalence and early sign-off |
| `make DESIGN=view_engine gds views` | the partition from RTL to GDS and its timing views for the top |
| `make DESIGN=palani_bp gds` | the top from RTL to GDS, on the partition's views |
| `make DESIGN=palani_bp report STAGE=8_final` | slack, area, SLVT share, banned cells and drop estimate of a stage |
| `make DESIGN=palani_bp flat-timing` | timing across the hierarchy with the partitions' own netlists and parasitics |
| `make DESIGN=palani_bp four-state` | four-state run from power-up, in which no control output may stay unknown after reset |
| `make DESIGN=palani_bp four-state-netlist` | the same run on the routed netlists of both levels (1.0's fail, see above) |
| `make eco-outputs` | the functional ECO at the top's outputs on the kit update's top, in `build/eco_outputs/palani_bp` |
| `make eco-outputs-signoff` | that ECO with its target check, floorplan check, equivalence, scan shift, four-state runs, flat timing and a whole sign-off run |
| `make DESIGN=view_engine scan-shift` | a shift through every scan chain of the final netlist |
| `scripts/run_bench.sh` | the eleven testbench runs on the RTL |
| `make signoff` | both levels from RTL to GDS with every own check and a recorded whole sign-off run each, then the kit update by ECO at both levels with the same, then the functional ECO at the outputs with the same, then release 1.2 (`make lp-signoff`), then `make handoff` |
| `make kit` | the kit update applied to a copy of the installed platform in `build/kit/` |
| `make DESIGN=view_engine eco` | the ECO of a level on its frozen database, on the updated kit, ending with the ECO's target check |
| `make handoff` | the hand-off views of both levels on both kits in `build/handoff/` (see `doc/integration.rst`), release 1.2's in `build/handoff/lp` |
| `make DESIGN=view_engine lp-checks` | a release 1.2 level to GDS in `build/lp` with its views, floorplan comparison against 1.1, SLVT, equivalence of the finished netlist and scan shift (the top adds four states, flat timing and port clocks) |
| `make lp-signoff` | both 1.2 levels with those checks and a whole sign-off run each |
| `signoff run signoff/view_engine.toml` | sign-off of a level (the partition first, since the top reads its views); `signoff/*_eco.toml` for the ECO'd levels |

`build/` holds every result and is never committed.
