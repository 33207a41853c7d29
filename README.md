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

Release 1.2 is a power recovery of both levels on the updated kit, built in
`build/lp` (`make DESIGN=X lp-TARGET`, configurations `view_engine_lp` and
`palani_bp_lp`; specification, sections "Memories" and "Clock trees and
workload power", design review R14 to R37). Its RTL adds a clock gate to each
SRAM wrapper (`eco/sram_clock_enable.patch`, after 1.1's patch), so that an
idle SRAM gets no clock edge. The SRAM gate check found that the first gated
build's scan stage had put each gate's test enable on `scan_en`, so that the
SRAMs were clocked in shift; the stage now leaves it tied low. Both levels,
built again with that fix, give SIGNOFF PASS in whole runs at 76f9532: the
partition draws 29.69 mW against the goal of 43.7 mW (1.1: 48.59 mW) and the
top 28.20 mW of its own against 38.8 mW (1.1: 43.17 mW), run record *Release
1.2 SRAM clock enables*. Footprint, pins and the port registers' mean clock
insertion equal 1.1's. Release 1.2 is commit 76f9532: a clean `make signoff
SIGNOFF_FLAGS=--release` there, in a clone beside the specification's lock
with an empty build folder, gave SIGNOFF PASS for all seven configurations as
release runs, with every own check passing, in 2 h 52 min 1 s
(`runs/signoff/release.txt`, `doc/releases.rst`).

Release 1.3 changes the 1.2 top in two ways, laid out once from synthesis
(run record *Release 1.3 register crossings and scan_en timing*). Its RTL
(`eco/register_crossings.patch`, after 1.2's patch) mends the register
crossings after a reset of one side: a `CONFIG` written while the core alone
is in reset now shapes the first tile after it, and the ring reads the reset
core's status through a core reset (design review R38). Releases 1.0 to 1.2
carry that fault. Its shift constraints time `scan_en`, which no mode of the
top timed before (R39). The partition is 1.2's. The top gives SIGNOFF PASS in
a whole run at 8f803aa: own power 27.95 mW against 38.8 mW, setup +31.0 ps,
hold +10.6 ps, shift setup +751.6 ps with `scan_en` timed. Release 1.3 is
commit d8cb792: every configuration that the two 1.2 levels read was built on
an empty build folder in a clone beside the specification's lock, with both
levels' own checks, and release runs of `view_engine_lp` and `palani_bp_lp`
there gave SIGNOFF PASS with the lock and the record compared
(`runs/signoff/release.txt`, `doc/releases.rst`). No whole `make signoff`
ran at 1.3; the five earlier configurations are unchanged and keep 1.2's
release runs.

Release 1.4 changes the 1.3 top once more, laid out again from synthesis (run
record *Release 1.4 configuration sender's reset edge*). Its RTL
(`eco/crossing_reset_edge.patch`, after 1.3's patch) makes the configuration
sender take its bundle at the edge where a ring reset makes its request fall,
so that a ring reset just after a core reset no longer gives the first tile
the `CONFIG` of before the core reset (design review R40); release 1.3
carries that fault, and 1.0 to 1.2 the wider one of R38. The hand-off now
carries each mode's SDC as the level's sign-off configuration reads it (R41):
release 1.3's carried release 1.2's shift constraints. The top's final stage
now trims its trunk delay cells' threshold voltage on the routed top, which
holds the port registers' clock insertion within 10 ps of 1.1's. The
partition is 1.2's. The top gives SIGNOFF PASS in a whole run at e8d59b8's
sources (record in 135b384): own power 28.03 mW against 38.8 mW, setup
+30.1 ps, hold +14.8 ps, shift setup +737.5 ps. Release 1.4 is commit
135b384: every configuration that the two 1.2 levels read was built on an
empty build folder in a clone beside the specification's lock, with both
levels' own checks, and release runs of `view_engine_lp` and `palani_bp_lp`
there gave SIGNOFF PASS with the lock and the record compared; `make
lp-handoff` ran there too (`runs/signoff/release.txt`, `doc/releases.rst`).
As for 1.3, no whole `make signoff` ran; the five earlier configurations keep
1.2's release runs.

Releases are named by commit (`doc/releases.rst`), since tags do not travel
with the branch.

The machine's `signoff` command is the project's sign-off; only its SIGNOFF
PASS counts as signed off. No check is waived. The open items of the testbench
stand in `tb/pending`, the list that sign-off reads, as the project's own rows,
which match no check.

RTL freeze: the RTL is frozen at commit 9867681. From there on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. None was needed for the closure or the kit update. The functional ECO
of release 1.1 is kept as the patch `eco/outputs.patch`, which make applies to
a copy (`eco/README.rst`), so that the frozen RTL and 1.0 rebuild as they were.

Open items and known weaknesses:

- Hold delay cells in release 1.4: 943 in the partition (1.2's), within the
  aim of 1,000, and 1,504 at the top, 4 over the aim of 1,500 (1.1: 1,916 and
  2,197; the tops of 1.2 and 1.3: 1,247 and 1,396). No attempt was made on
  the 1.4 top, which takes no change beyond its mends and the trunk trim.
- The partition's SRAM gates are all at the largest ICG, and the latest SRAM
  is clocked 14.8 ps after the partition's register mean at SS (design review
  R34).
- The port registers' clock insertion is within 10 ps of 1.1's on the 1.4
  top only after the final stage's trunk trim, which swaps the threshold
  voltage of whole trunk delay cells; its worst is 9.3 ps (the `ring_out`
  registers, early at SS), and a build whose routed clock lands further off
  than an SLVT or LVT cell can move would miss it (the tops of releases 1.2
  and 1.3, without the trim, had one register 13.6 and 12.0 ps off).
- The partitions' registers stand 28 to 42 ps after the top's at SS on the
  1.4 top (flat timing, means of one register in 17), which flat timing
  includes in the port budgets. The top's recovery reads its `clk_core`
  inputs with 45 ps less budget for that
  (`constraints/palani_bp.lp.recover.sdc`); the offset is a measured figure
  of an earlier build, not computed by the flow.
- After a reset shorter than one handshake round trip, the first capture of a
  register crossing can still hold a bundle that its sender took up to two
  `clk_core` cycles before the reset ended (design review R38). The testbench
  covers resets longer than a round trip, and ring resets from 30 ns before to
  50 ns after the end of a core reset in steps of 5 ns (R40).
- The path from `scan_en` through each `scan_out` gate has two shift periods
  in sign-off (a multicycle path). Its proof is the tester rule in
  *Interface and behaviour*, section "Top-level ports"; no testbench run
  changes `scan_en` during shift. The partitions' views carry no arc for their
  `scan_en` pin, so at the top alone `scan_en` is timed only up to those pins,
  and flat timing times it into the partitions.
- Sign-off's deck reads a sample of the die (228 of the top's 1,140 windows of
  10 um). One M3 corner-to-corner marker beside a partition's edge, in the
  first 1.3 build, is routed around by the top's final stage
  (`flow/lp/palani_bp/final.tcl`), which keeps that keep-out in every build,
  since the partition's corner stays there. The router sees a partition's M3
  only as merged boxes, so such a marker can stand in a window that the
  sample leaves out.
- Stale SRAM read data is poisoned in RTL runs only
  (`tests/cases/stale_read_poison.py`); see `tb/pending`.
- Clock gating inferred in synthesis saved 0.68 mW at the top and 0.10 mW in
  the partition on measurement builds of the first 1.2 build, and is not in
  releases 1.2 to 1.4 (run records of release 1.2). It was not tried on the gated
  build, whose goals hold with 14.0 mW (partition) and 10.8 mW (top's own, in
  1.4) to spare, and releases 1.3 and 1.4 take no change beyond their mends.
- The flow's final report (`make report`) reads the constraints before the
  extraction, so its port budgets follow the unextracted clock. On the 1.4 top
  it reads +5.9 ps at ss_cap and +22.0 ps at SS, while sign-off's worst setup
  is +30.1 ps.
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

Release 1.1 is the kit update's partition (`view_engine_eco`) under the top
after the functional ECO (`palani_bp_outputs_eco`), with figures of the clean
runs at 813dff7 and 81ba8e6 and of the run record *Power of release 1.1*.
Release 1.4 is release 1.2's partition under the top built again with the
mended configuration sender and the trunk trim, signed off whole at e8d59b8's
sources (run record *Release 1.4 configuration sender's reset edge*, which
also gives release 1.3's top figures). Release 1.0's figures are in
`doc/releases.rst`. Sign-off figures are from whole `signoff
run` executions, and slack is the worst over every mode and corner that
sign-off times.

| target | limit or goal | 1.1 view_engine | 1.1 palani_bp | 1.4 view_engine (1.2's) | 1.4 palani_bp | source |
|---|---|---|---|---|---|---|
| clock `clk_core` 0.9375 ns (1.0667 GHz): sign-off setup / hold | no negative slack | +31.2 / +10.1 ps | +38.5 / +12.0 ps | +56.5 / +8.2 ps | +30.1 / +14.8 ps | whole sign-off runs |
| shift mode, `scan_en` timed (from 1.3): sign-off setup / hold | no negative slack | | | | +737.5 / +14.8 ps | whole sign-off run |
| flat timing across both levels: func setup SS / hold FF, shift setup | no negative slack | | +20.9 / +10.8 ps, +748.6 ps | | +20.1 / +12.9 ps, +738.2 ps | `make DESIGN=palani_bp flat-timing` (1.4: `lp-flat-timing`) |
| power on the workload (TT) | partition at most 43.7 mW | 48.59 mW | 237.52 mW | 29.69 mW | 146.79 mW | sign-off power |
| top's own power (whole top less four partitions) | at most 38.8 mW | | 43.17 mW | | 28.03 mW | sign-off goal formula |
| power outside the SRAMs: clock / sequential / combinational | | 2.46 / 6.11 / 6.39 mW | 3.00 / 5.00 / 2.10 mW | 2.62 / 6.09 / 5.64 mW | 2.66 / 4.90 / 1.96 mW | sign-off power |
| clock buffers | | 294 | 896 | 283 | 653 | `scripts/power_breakdown.py` |
| registers below the top's clock hub at SS | aim at most 330 ps | | 365 to 389 ps (group means) | | 312 to 328 ps (group means; the SRAMs' 328 ps) | `make DESIGN=palani_bp lp-clock-insertion` |
| port registers' clock latency, each group's earliest and latest | within 10 ps of 1.1 at SS and FF | | 183.5 to 540.0 ps at SS by group, see `doc/interface.rst` | | within 10 ps of 1.1 in every group, worst 9.3 ps (`ring_out` at SS; `doc/integration.rst`) | `make DESIGN=palani_bp lp-port-clocks` |
| hold delay cells | aim 1,000 in the partition, 1,500 at the top | 1,916 | 2,197 | 943 | 1,504 | flow report |
| static drop, VDD / VSS | 2.5% a rail: 0.5% partition, 2.0% top | 0.33% / 0.24% | 1.64% / 1.19% | 0.19% (worse rail) | 1.00% (worse rail) | sign-off ir |
| SLVT share of standard cells | at most 32% at each level | 6.3% | 10.5% | 4.1% | 5.9% | `make slvt` |
| banned cells of the kit update | 0 | 0 | 0 | 0 | 0 | `make report`, each stage's save |
| cells at synthesis | planned 26,000 / 14,000 (first estimate) | 26,473 | 20,365 | 26,383 | 20,485 | sign-off figures |
| standard cells placed and routed | | 33,840 | 28,514 | 31,240 | 28,524 | flow reports |
| voxel-view updates a cycle | at least 1.267 | | 2.0 | | 2.0 | bench workload run, sign-off figures |
| pass efficiency | at least 0.95 | | 1.0 | | 1.0 | sign-off figures |
| engine latency | at most 34 cycles | 30 | | 30 | | `bp_pkg` |
| die | outline frozen at RTL freeze | 97.254 x 135.270 um | 379.674 x 292.140 um | same | same | sign-off goals, floorplan comparison |
| footprint and pins against 1.1 | unchanged | | | 0 differences | 0 differences | `lp-floorplan-compare`, `lp-lef-compare` |
| core utilization | 52% at the start, at most 70% finished | 58.3% finished | 57.3% with the macros | 55.5% finished | 57.2% with the macros | floorplan checks, flow reports |
| channels between partitions | at most 12 um | | 11.88 to 11.97 um | | 11.88 to 11.97 um | floorplan checks |
| scan chains, shift simulation | 4 / 21 | pass, 4 chains of 1,142 to 1,143 | pass, 21 chains through the gates | pass | pass, 21 chains through the gates | `make scan-shift` |
| equivalence of the final netlist with the RTL | proved | | proved | proved | proved | `make final-equivalence` |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow` by default), the tools listed in `tools/README.rst`,
Verilator, KLayout and Python 3, and the machine's `signoff` command, which
judges every result and is the project's sign-off. Each stage has a make
target, and a stage runs again only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design descriptions, bench, coverage and mutants of the release 1.4 RTL, the planted SRAM gate faults and the stale read data run with poisoned SRAM models; the bench of the 1.1 and frozen RTL and 1.1's four-state run; both levels through placement with the floorplan checks, equivalence and early sign-off; the release 1.2 partition through placement with the SRAM gate check and its planted faults, its comparison against the 1.1 floorplan and that comparison's planted faults, equivalence and early sign-off |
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
| `make signoff` | both levels from RTL to GDS with every own check and a recorded whole sign-off run each, then the kit update by ECO at both levels with the same, then the functional ECO at the outputs with the same, then release 1.4 (`make lp-signoff`), then `make handoff` |
| `make kit` | the kit update applied to a copy of the installed platform in `build/kit/` |
| `make DESIGN=view_engine eco` | the ECO of a level on its frozen database, on the updated kit, ending with the ECO's target check |
| `make handoff` | the hand-off views of both levels on both kits in `build/handoff/` (see `doc/integration.rst`), release 1.4's in `build/handoff/lp`, each with the SDC of every mode that its sign-off configuration reads |
| `make DESIGN=view_engine lp-checks` | a release 1.4 level (the partition is 1.2's) to GDS in `build/lp` with its views, floorplan comparison against 1.1, SLVT, equivalence of the finished netlist, scan shift and the SRAM gate check (the top adds four states, flat timing and port clocks) |
| `make lp-signoff` | both 1.2 levels with those checks and a whole sign-off run each, the top's after `make lp-power-formula` |
| `signoff run signoff/view_engine.toml` | sign-off of a level (the partition first, since the top reads its views); `signoff/*_eco.toml` for the ECO'd levels |

`build/` holds every result and is never committed.
