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

Both levels reach GDS. The partition `view_engine` passes a whole sign-off
run (SIGNOFF PASS). The top `palani_bp` passes every check but the static
drop, which reads 5.27% on VDD against 2.0% (SIGNOFF OPEN, the item stands
in `signoff/pending`). The top is therefore not signed off.

RTL freeze: the RTL is frozen at commit 9867681. From there on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

Open items:

- The top's static drop, as above. Two denser meshes read 3.95% and 2.53%
  on VDD with `--only power,ir` and were not adopted (see the top's run
  record on routing and sign-off).
- The kit update (the partition still holds 9,602 cells that the update
  bans) is not yet taken.
- The top holds 7,306 hold delay cells, most of them on the scan inputs of
  chain flops whose neighbours sit on clock branches of different latency.
- Mutant survivors that no port shows are answered in `tb/README.rst`.

## Targets and results

Figures come from whole `signoff run` executions unless the source says
otherwise. Slack is the worst over every mode and corner that sign-off times.

| target | limit or goal | view_engine | palani_bp | source |
|---|---|---|---|---|
| clock `clk_core` | 0.9375 ns (1.0667 GHz) | setup +82.6 ps, hold +9.6 ps | setup +67.2 ps, hold +5.6 ps | whole runs at 9867681 |
| flat timing across both levels | no negative slack | | setup +21.0 ps (SS), hold +6.5 ps (FF) | `make DESIGN=palani_bp flat-timing` at ca6251e |
| voxel-view updates a cycle | at least 1.267 | | 2.0 | bench workload run, sign-off goals |
| pass efficiency | at least 0.95 | | 1.0 | sign-off goals |
| cells at synthesis | 26,000 / 14,000 (estimates) | 26,473 | 20,376 | sign-off size |
| cells over all levels | about 118,000 | | 126,242 | sign-off size |
| static drop | 0.5% / 2.0% | 0.30% | 5.27% VDD, 4.78% VSS (pending) | sign-off ir |
| engine latency | at most 34 cycles | 30 | | `bp_pkg` |
| SLVT share | near 25% at most | 5.8% | 9.9% | `make report STAGE=8_final` |
| banned cells for the kit update | 0 after the update | 9,602 | 0 | `make report STAGE=8_final` |
| die | | 97.254 x 135.270 um | 379.674 x 292.140 um | sign-off placement |
| core | | 95.094 x 133.110 um (12,658 um2) | 377.514 x 289.980 um (109,472 um2) | sign-off placement |
| utilization | 52% at the start | 53.2% placed, 56.1% routed | 58.0% with the partitions | flow reports, sign-off placement |
| power on the workload | | 47.6 mW | 233.5 mW | sign-off power |
| scan chains | 4 / 21 | 4 chains of 1,142 to 1,143 | 21 chains | `make scan-shift` |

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
| `signoff run signoff/view_engine.toml` | sign-off of a level (the partition first, since the top reads its views) |

`build/` holds every result and is never committed.
