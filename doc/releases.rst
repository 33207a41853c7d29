Releases
========

A release of Palani-BP is one commit of the main branch. It is named by that
commit, because tags are not carried with the branch. A release is given when
a clean ``make signoff`` (an empty build folder, every level from RTL to GDS,
the ECOs included) has run on its sources, and ``signoff run --release`` of
every sign-off configuration has given SIGNOFF PASS on that build, with the
specification's lock and the recorded figures compared. A release that changes
only some configurations is given when a clean build of those configurations,
and of every configuration that they read, has run on its sources and
``signoff run --release`` of each changed configuration has given SIGNOFF PASS
on that build. The others keep the release runs of the release that last
changed them.

.. list-table::
   :header-rows: 1
   :widths: 8 20 28 24 20

   * - release
     - commit
     - change
     - verdicts
     - clean run
   * - 1.0
     - ``aa6325935e6c55eccdce16fff78861e5b818b427``
     - The original design signed off at both levels on the installed kit,
       and the late kit update taken by ECO on the frozen databases of both
       levels.
     - SIGNOFF PASS for ``view_engine``, ``palani_bp``, ``view_engine_eco``
       and ``palani_bp_eco``, each from ``signoff run --release`` at 1ba1c77
       on the clean run's build
     - ``make signoff`` at 813dff7 on an empty build, 2 h 3 min 41 s
   * - 1.1
     - ``81ba8e6``, with its run records in the commits after it
     - A functional ECO at the top's outputs, on the kit update's routed top.
       Every ``scan_out`` bit is 0 while ``scan_en`` is 0, and ``vox_last`` is
       low from the same ``clk_core`` edge of a core reset as ``vox_valid``.
       It adds the configuration ``palani_bp_outputs_eco``.
     - SIGNOFF PASS for ``view_engine``, ``palani_bp``, ``view_engine_eco``,
       ``palani_bp_eco`` and ``palani_bp_outputs_eco``, each from a release run
       (``--release``) inside the clean run
     - ``make signoff SIGNOFF_FLAGS=--release`` at 81ba8e6 on an empty build,
       beside the lock, 3 h 0 min 35 s
   * - 1.2
     - ``76f9532``, with its run records in the commits after it
     - Both levels implemented again on the updated kit for less workload power,
       with release 1.1's footprint, pins and port clock insertion: SRAM clock
       gates in the RTL (``eco/sram_clock_enable.patch``), whose test enable the
       layout keeps tied low, designed clock trees, scan chains restitched by
       clock branch, and a recovery stage on the routed database. It adds
       ``view_engine_lp`` and ``palani_bp_lp``.
     - SIGNOFF PASS for ``view_engine``, ``palani_bp``, ``view_engine_eco``,
       ``palani_bp_eco``, ``palani_bp_outputs_eco``, ``view_engine_lp`` and
       ``palani_bp_lp``, each from a release run (``--release``) inside the clean
       run
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` at 76f9532 on an empty
       build, beside the lock, 2 h 52 min 1 s
   * - 1.3
     - ``d8cb792``, with its run records in the commits after it
     - The 1.2 top built again from synthesis with two mends: register crossings
       that after a reset of one side take no bundle captured before that reset
       (``eco/register_crossings.patch``), and shift constraints that time
       ``scan_en``, with both clocks from one tester timeset in shift. The
       partition is 1.2's.
     - SIGNOFF PASS for ``view_engine_lp`` and ``palani_bp_lp`` from release runs
       (``--release``) on the clean build. The five earlier configurations are
       unchanged, and their release runs are those of 1.2
     - every configuration that the two 1.2 levels read built on an empty build
       folder in a clone beside the lock at 97dc6b1, with both levels' own
       checks (51 min), then the release runs at d8cb792
   * - 1.4
     - ``135b384``, with its run records in the commits after it
     - The 1.3 top built again from synthesis with the configuration sender
       taking its bundle at the edge where a ring reset makes its request fall
       (``eco/crossing_reset_edge.patch``), and the trunk delay cells' threshold
       voltage trimmed on the routed top to hold the port insertion to 1.1's.
       The hand-off carries each mode's SDC as sign-off reads it. The partition
       is 1.2's.
     - SIGNOFF PASS for ``view_engine_lp`` and ``palani_bp_lp`` from release runs
       (``--release``) on the clean build. The five earlier configurations are
       unchanged, and their release runs are those of 1.2
     - every configuration that the two 1.2 levels read built on an empty build
       folder in a clone beside the lock, with both levels' own checks (47 min
       30 s), begun at 3231e94 and brought to e8d59b8 before the 1.4 top's
       stages ran; then the release runs and ``make lp-handoff`` at 135b384

Between 813dff7 and 1ba1c77 only run records and the four-state run on the
routed netlists changed, which ``make signoff`` does not run. The commits up to
release 1.0 (aa63259) change only the README, the integration notes and run
records. For 1.1 the clean run's own sign-off runs were the release runs, so the build
that was judged is the one the clean run made. The lines of each release run are kept in
``runs/signoff/release.txt``, and the figures of the clean run in
``runs/README.rst``, section "Clean runs".

Release 1.0 has two known weaknesses at its outputs, which release 1.1
removes. A ``scan_out`` bit carries the last flop of its chain in functional
mode and is unknown after power-up on 19 of the 21 chains. A core reset that
catches a tile's last beat on the port leaves ``vox_last`` high for one
``clk_core`` cycle after ``vox_valid`` has gone low.

Release 1.2's first build missed both power goals after three layout attempts each (run
records *Release 1.2 partition* and *Release 1.2 top*). With the SRAM clock gates both goals
are met (run record *Release 1.2 SRAM clock enables*). The first gated build clocked the SRAMs
in scan shift, which the SRAM gate check found before release, and the clean run at 76f9532
rebuilt every configuration with the fix. Its 1.2 netlists and layouts are those of the
working build that was signed off whole (same digests).

Releases 1.0 to 1.2 carry the register crossing fault of design review R38: a
``CONFIG`` written while the core alone is in reset is missed by the first tile
after it, and through a core reset the ring reads the status from before it.
They also leave ``scan_en`` untimed at the top (R39). Release 1.3 mends both on
the top of 1.2. Its clean build covers the two 1.2 levels and what they read,
not a whole ``make signoff``, and its netlists and DEFs equal those of the
working build that was signed off whole (same digests). The top's GDS files
have the same length and differ in 1,944 bytes, of which the first are the
library's time stamps; the rest were not traced.

Release 1.4's clean build covers the two 1.2 levels and what they read, as
1.3's did, and its netlists and DEFs equal those of the working build that was
signed off whole. The top's final stage, the only built input that changed
while the clean build ran, ran there at e8d59b8.

Release 1.3 carries the fault of design review R40: a ring reset that takes
effect just after a core reset ends can hand the first tile after that reset
the ``CONFIG`` of before it. Releases 1.0 to 1.2 can do so with or without a
ring reset (R38). Release 1.3's hand-off folder carries release 1.2's shift
constraints, which hold ``scan_en`` at 1, in place of the shift constraints
that its sign-off read (R41). Release 1.4 mends both.

Figures of releases 1.0 and 1.1
-------------------------------

The original design and the kit update's ECO come from the clean run at 813dff7 (the
original design's figures repeat those of the clean runs at f9ffd63 and 09bf894), and release
1.1 from the working build with the sources of e842259 (run record *Functional ECO at the
outputs*), unless the source says otherwise. Sign-off figures are from whole ``signoff run``
executions. Slack is the worst over every mode and corner that sign-off times, and the flow's
own reports add a raised-capacitance SS corner (ss_cap).

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - view_engine
     - view_engine, ECO
     - palani_bp
     - palani_bp, ECO
     - 1.1: palani_bp, outputs ECO
     - source
   * - clock ``clk_core`` 0.9375 ns (1.0667 GHz): sign-off setup / hold
     - no negative slack
     - +73.1 / +9.8 ps
     - +31.2 / +10.1 ps
     - +45.0 / +10.5 ps
     - +42.9 / +12.0 ps
     - +38.5 / +12.0 ps
     - whole sign-off runs
   * - flow report at SS / ss_cap / FF hold
     - no negative slack
     - +64.9 / +58.2 / +10.2 ps
     - +20.9 / +11.3 / +10.8 ps
     - +18.1 / +16.1 / +12.0 ps
     - +16.7 / +17.0 / +12.2 ps
     - +50.2 / +34.4 / +12.2 ps
     - ``make report STAGE=8_final``
   * - flat timing across both levels, func: setup SS / hold FF
     - no negative slack
     -
     -
     - +9.2 / +10.2 ps (shift: +751.7 / +10.2 ps)
     - +6.2 / +10.8 ps (shift: +748.6 / +10.8 ps)
     - +20.9 / +10.8 ps (shift: +748.6 / +10.8 ps)
     - ``make DESIGN=palani_bp flat-timing``
   * - static drop, VDD / VSS
     - 2.5% a rail: 0.5% partition, 2.0% top
     - 0.33% / 0.24%
     - 0.33% / 0.24%
     - 1.61% / 1.16%
     - 1.64% / 1.19%
     - 1.64% / 1.19%
     - sign-off ir
   * - SLVT share of standard cells
     - at most 32% at each level (design margin 25%)
     - 6.0%
     - 6.3%
     - 10.5%
     - 10.5%
     - 10.5%
     - ``make slvt``
   * - banned cells of the kit update
     - 0 after the ECO
     - 9,677
     - 0
     - 0
     - 0
     - 0
     - ``make report``, ECO check
   * - instances resized or added by the ECO, apart from replacements
     - at most 4%
     -
     - 165 of 32,117 (0.51%)
     -
     - 2 of 28,501 (0.01%)
     - 23 added, 0 resized, moved or removed (basis: 209 instances on the 55 changed nets)
     - ECO check (``make eco``)
   * - cells at synthesis
     - planned 26,000 / 14,000 (first estimate; 20,400 at the first synthesis)
     - 26,473
     - same netlist
     - 20,342
     - same netlist
     - 20,365 (the kit update's with the 23 gates)
     - sign-off figures
   * - cells over all levels at synthesis
     - about 118,000
     -
     -
     - 126,234 (20,342 + 4 x 26,473)
     -
     -
     - sign-off figures
   * - standard cells placed and routed
     -
     - 32,109
     - 33,840, with 1,731 added beside replacements
     - 28,491
     - 28,491
     - 28,514
     - flow reports
   * - hold delay cells
     - aim under 1,500 at the top
     - 1,916
     -
     - 2,197 (pending aim)
     -
     - 2,197
     - ``scripts/hold_cells.tcl``
   * - voxel-view updates a cycle
     - at least 1.267
     -
     -
     - 2.0
     -
     - 2.0
     - bench workload run, sign-off figures
   * - pass efficiency
     - at least 0.95
     -
     -
     - 1.0
     -
     - 1.0
     - sign-off figures
   * - engine latency
     - at most 34 cycles
     - 30
     -
     -
     -
     -
     - ``bp_pkg``
   * - die
     - outline frozen at RTL freeze
     - 97.254 x 135.270 um (13,156 um2, goal at most 13,156)
     - same
     - 379.674 x 292.140 um (110,919 um2, goal at most 110,919)
     - same
     - same
     - sign-off goals
   * - core utilization
     - 52% at the start
     - 53.8% placed, 56.7% final (cells, taps, SRAMs)
     -
     - 57.3% with the macros
     -
     -
     - floorplan checks, flow reports
   * - channels between partitions
     - at most 12 um
     -
     -
     - 11.88 to 11.97 um
     - same
     - same
     - ``make DESIGN=palani_bp check``
   * - power on the workload (TT)
     -
     - 47.7 mW
     - 48.6 mW
     - 233.9 mW
     - 237.5 mW
     - 237.5 mW
     - sign-off power
   * - port registers: clock latency / skew at SS
     -
     -
     -
     - 486 to 529 ps / at most 40.0 ps (voxel_in)
     -
     -
     - ``make DESIGN=palani_bp port-clocks``
   * - scan chains, shift simulation
     - 4 / 21
     - 4 chains of 1,142 to 1,143
     - pass
     - 21 chains (5 of the top, 16 in partitions)
     - pass
     - pass, 21 chains through the gates
     - ``make scan-shift``
