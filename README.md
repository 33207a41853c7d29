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

Both levels are signed off on the original kit: a clean `make signoff`
(build folder empty, eight threads) at commit f9ffd63 gave SIGNOFF PASS for
`view_engine` and for `palani_bp`, with every check of the project's own
passing; the clean run at 09bf894 repeated both. The late kit update is taken
by ECO on those frozen databases. The partition's ECO signs off on the updated
kit (SIGNOFF PASS for `view_engine_eco` at f9ffd63 and 09bf894). **The ECO'd
top is not signed off**: the top's ECO stage stops with 4 routing violations
between the top's M5 straps over the partitions and the partition's new M5
wiring, and `make signoff` stops there. The items stand in `signoff/pending`;
see *Open items* below and the run record *Kit update ECO*.

Release runs (`signoff run --release`, in the clean run's build, records compared
with `runs/signoff.csv`): SIGNOFF PASS for `view_engine`, `palani_bp` and
`view_engine_eco` (`runs/signoff/release.txt`). The ECO'd top was not run, and
no release tag is set while it is open.

The machine's `signoff` command is the project's sign-off; only its SIGNOFF
PASS counts as signed off. `signoff/pending` holds the ECO'd top's items alone.

RTL freeze: the RTL is frozen at commit 9867681. From there on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. None was needed for the closure or the kit update, so `eco/` holds no
patch.

Open items and known weaknesses:

- The ECO'd top (`palani_bp_eco`). The top was routed over the partitions on
  M2 to M5 through the gaps that the frozen partition abstract leaves, and its
  M5 straps run there too. The partition's ECO wired some of those gaps, and
  the ECO'd top's last whole run (working build, ece2730) read 4 LVS shorts, 23 DRC
  markers and 11 routing items. Three attempts missed: routing the 97 touching
  nets again against the frozen abstract (53 stayed); with the ECO'd abstract
  swapped in, the router closed all but 4 violations against the top's own
  straps, which the ECO may not move; and a partition ECO held to M2 to M4
  moved the conflicts to M4 (376 nets). The fix is a keep-out of the top's
  wires and straps in the partition's ECO, or an abstract that blocks the
  partition's layers whole, which changes the frozen top.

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
- The four-state run is a run of the RTL from power-up. The ECO changes no
  RTL, so it was not repeated on the ECO'd netlists; scan shift and flat
  timing were.
- The partition's own whole sign-off run did not report the M4 spacing
  error that the top's run found inside the partition's mirrored copies
  (design review C8). The fix removed the cause in all four copies; no
  check of the project's own stands in for that rule.
- Mutant survivors that no port shows are answered in `tb/README.rst`.

## Targets and results

Figures of the original design come from the clean run at f9ffd63, those of
the ECO'd design from the same run's ECO stage, unless the source says
otherwise. Sign-off figures are from whole `signoff run` executions. Slack is
the worst over every mode and corner that sign-off times; the flow's own
reports add a raised-capacitance SS corner (ss_cap).

| target | limit or goal | view_engine | view_engine, ECO | palani_bp | palani_bp, ECO | source |
|---|---|---|---|---|---|---|
| clock `clk_core` 0.9375 ns (1.0667 GHz): sign-off setup / hold | no negative slack | +73.1 / +9.8 ps | +31.1 / +10.1 ps | +45.0 / +10.5 ps | not signed off (+47.8 / +11.9 ps in the failing run at ece2730) | whole sign-off runs |
| flow report at SS / ss_cap / FF hold | no negative slack | +64.9 / +58.2 / +10.2 ps | +21.4 / +14.5 / +11.3 ps | +18.1 / +16.1 / +12.0 ps | +17.0 / +17.2 / +12.2 ps (layout with the shorts) | `make report STAGE=8_final` |
| flat timing across both levels, func: setup SS / hold FF | no negative slack | | | +9.2 / +10.2 ps (shift: +751.7 / +10.2 ps) | +6.5 / +11.3 ps (layout with the shorts, working build) | `make DESIGN=palani_bp flat-timing` |
| static drop, VDD / VSS | 2.5% a rail: 0.5% partition, 2.0% top | 0.33% / 0.24% | 0.33% / 0.24% | 1.61% / 1.16% | not run (its run stopped on the partition report path) | sign-off ir |
| SLVT share of standard cells | at most 32% at each level (design margin 25%) | 6.0% | 6.4% | 10.5% | 10.5% | `make slvt` |
| banned cells of the kit update | 0 after the ECO | 9,677 | 0 | 0 | 0 | `make report`, ECO check |
| instances resized or added by the ECO, apart from replacements | at most 4% | | 175 of 32,117 (0.54%) | | 2 of 28,501 (0.01%), before the reroute | ECO check (`make eco`) |
| cells at synthesis | planned 26,000 / 14,000 (first estimate; 20,400 at the first synthesis) | 26,473 | same netlist | 20,342 | same netlist | sign-off figures |
| cells over all levels at synthesis | about 118,000 | | | 126,234 (20,342 + 4 x 26,473) | | sign-off figures |
| standard cells placed and routed | | 32,109 | 33,229 with 1,731 added beside replacements | 28,491 | 28,491 | flow reports |
| hold delay cells | aim under 1,500 at the top | 1,916 | | 2,197 (pending aim) | | `scripts/hold_cells.tcl` |
| voxel-view updates a cycle | at least 1.267 | | | 2.0 | | bench workload run, sign-off figures |
| pass efficiency | at least 0.95 | | | 1.0 | | sign-off figures |
| engine latency | at most 34 cycles | 30 | | | | `bp_pkg` |
| die | outline frozen at RTL freeze | 97.254 x 135.270 um (13,156 um2, goal at most 13,156) | same | 379.674 x 292.140 um (110,919 um2, goal at most 110,919) | same | sign-off goals |
| core utilization | 52% at the start | 53.8% placed, 56.7% final (cells, taps, SRAMs) | | 57.3% with the macros | | floorplan checks, flow reports |
| channels between partitions | at most 12 um | | | 11.88 to 11.97 um | same | `make DESIGN=palani_bp check` |
| power on the workload (TT) | | 47.7 mW | 48.6 mW | 233.9 mW | not run | sign-off power |
| port registers: clock latency / skew at SS | | | | 486 to 529 ps / at most 40.0 ps (voxel_in) | | `make DESIGN=palani_bp port-clocks` |
| scan chains, shift simulation | 4 / 21 | 4 chains of 1,142 to 1,143 | pass | 21 chains (5 of the top, 16 in partitions) | pass (layout with the shorts) | `make scan-shift` |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow` by default), the tools listed in `tools/README.rst`,
Verilator, KLayout and Python 3, and the machine's `signoff` command, which
judges every result and is the project's sign-off. Each stage has a make
target, and a stage runs again only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design descriptions, bench, coverage and mutants; both levels through placement with the floorplan checks, equivalence and early sign-off |
| `make DESIGN=view_engine gds views` | the partition from RTL to GDS and its timing views for the top |
| `make DESIGN=palani_bp gds` | the top from RTL to GDS, on the partition's views |
| `make DESIGN=palani_bp report STAGE=8_final` | slack, area, SLVT share, banned cells and drop estimate of a stage |
| `make DESIGN=palani_bp flat-timing` | timing across the hierarchy with the partitions' own netlists and parasitics |
| `make DESIGN=palani_bp four-state` | four-state run from power-up, in which no control output may stay unknown after reset |
| `make DESIGN=view_engine scan-shift` | a shift through every scan chain of the final netlist |
| `scripts/run_bench.sh` | the eleven testbench runs on the RTL |
| `make signoff` | both levels from RTL to GDS with every own check and a recorded whole sign-off run each, then the kit update by ECO at both levels with the same, then `make handoff` |
| `make kit` | the kit update applied to a copy of the installed platform in `build/kit/` |
| `make DESIGN=view_engine eco` | the ECO of a level on its frozen database, on the updated kit, ending with the ECO's target check |
| `make handoff` | the hand-off views of both levels on both kits in `build/handoff/` (see `doc/integration.rst`) |
| `signoff run signoff/view_engine.toml` | sign-off of a level (the partition first, since the top reads its views); `signoff/*_eco.toml` for the ECO'd levels |

`build/` holds every result and is never committed.
