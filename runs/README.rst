Run records
===========

Each record in ``view_engine/`` and ``palani_bp/`` describes a run that
decided something, with its cause, its fix and lines from the reports.
``signoff.csv`` holds the figures of the last whole sign-off run of each level,
written by ``signoff run --record``, and ``signoff/`` holds excerpts of those
runs. Figures below come from the flow's own reports (``make report``) unless
the row names a sign-off run. Slack is in ps, area in um2.

Clean runs
----------

``make signoff`` from a fresh clone with an empty build folder and eight threads
(``THREADS=8``): both levels from RTL to GDS, every own check, a whole sign-off
run of each level with ``--record``, then the kit update's ECO at both levels with
the same, then the hand-off views.

.. list-table::
   :header-rows: 1

   * - commit
     - wall time
     - result
   * - 0a73149
     - 55 min 28 s (stopped at the top's sign-off)
     - partition SIGNOFF PASS; the top failed DRC on M4.S.2 at four points
       (design review C8), and its ir rows in ``signoff/pending`` had nothing
       under them (1.61% VDD, 1.16% VSS). The ECO did not run
   * - f9ffd63
     - 1 h 7 min 15 s (stopped at the ECO'd top's flat timing)
     - SIGNOFF PASS for ``view_engine``, ``palani_bp`` and ``view_engine_eco``,
       with every own check passing. The top's ECO passed its target check, but
       the flat timing make that followed ran the top's ECO again on the frozen
       partition views and stopped (see *Kit update ECO*)
   * - 09bf894
     - 1 h 3 min 43 s (stopped at the top's ECO check)
     - SIGNOFF PASS for ``view_engine``, ``palani_bp`` and ``view_engine_eco``, each with the
       lock compared (the clone stood beside the specification's lock), and every own check
       passing. While the partition's ECO sign-off ran, the clone was brought to ece2730 (the
       ECO'd top's report path) and bb523e7 (the top ECO's reroute of touching nets); no built
       input of the three passing runs changed. The top's ECO check then found 53 top nets
       still touching the partitions' new obstructions, and make stopped. The release runs
       (``--release``) of the three passing configurations were made in this clone's build
       and all three gave SIGNOFF PASS with the record compared (``signoff/release.txt``)

   * - 813dff7
     - 2 h 3 min 41 s
     - SIGNOFF PASS for all four configurations, ``view_engine``, ``palani_bp``,
       ``view_engine_eco`` and ``palani_bp_eco``, with every own check of ``make signoff``
       passing, and ``make handoff`` after them. The partition's ECO kept clear of the top's
       wiring over its copies (keep-out, commit 7310963). The lock was not compared in this
       clone; the release runs in a clone beside it compared it (``signoff/release.txt``)

.. list-table:: release 1.1
   :header-rows: 1

   * - commit
     - wall time
     - result
   * - 81ba8e6
     - 3 h 0 min 35 s
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clone beside the specification's lock, so
       that every sign-off run was a release run: SIGNOFF PASS for ``view_engine``,
       ``palani_bp``, ``view_engine_eco``, ``palani_bp_eco`` and ``palani_bp_outputs_eco``, with
       the lock and the record compared, every own check of ``make signoff`` passing (the
       floorplan checks of the ECO'd layouts and the four-state runs included), and
       ``make handoff`` after them (``signoff/release.txt``)

.. list-table:: release 1.2
   :header-rows: 1

   * - commit
     - wall time
     - result
   * - 76f9532
     - 2 h 52 min 1 s
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clone beside the specification's
       lock, 16:58 to 19:50 UTC: SIGNOFF PASS for all seven configurations as release runs
       with the lock and the record compared, every own check passing (the SRAM gate check,
       flat timing at +20.1 ps setup and +12.9 ps hold, the power formula and the four-state
       runs included), and ``make handoff`` after them. The 1.2 netlists and layouts equal
       those of the working build signed off whole at 76f9532 (same digests)
       (``signoff/release.txt``)
   * - 243036c
     - 3 h 7 min 7 s
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clone beside the specification's
       lock, the builds with their own checks and the sign-off runs in two chains side by side
       (the builds were done after 45 minutes). SIGNOFF PASS for ``view_engine``,
       ``palani_bp``, ``view_engine_eco``, ``palani_bp_eco`` and ``palani_bp_outputs_eco`` with
       the lock and the record compared. ``view_engine_lp`` and ``palani_bp_lp`` gave SIGNOFF
       FAIL on their power goals alone, which a release run does not accept as pending, and
       the top's ``levels`` check failed on the partition's verdict. Every own check passed,
       and the 1.2 netlists equal those of the working build that was signed off (same
       digests). make stopped before ``make handoff``, because two runs failed
       (``signoff/release.txt``)

.. list-table:: release 1.3
   :header-rows: 1

   * - commit
     - wall time
     - result
   * - 97dc6b1, then d8cb792
     - 51 min for the builds, then 1 h 23 min for the release runs
     - In a clone beside the specification's lock with an empty build folder at 97dc6b1,
       THREADS=8: the kit update, both 1.0 levels, both kit update ECOs, the functional ECO at
       the outputs, and ``make checks-view_engine_lp checks-palani_bp_lp`` with every own check
       passing (07:32 to 08:23 UTC). At d8cb792, whose changes since 97dc6b1 the builds do not
       read, ``signoff run --release`` of ``view_engine_lp`` and ``palani_bp_lp`` side by side,
       and ``make lp-power-formula`` once the partition's run had ended: SIGNOFF PASS for both
       with the lock and the record compared (``signoff/release.txt``). The netlists and DEFs
       equal the working build's. ``make lp-handoff`` was not run there

Figures of the clean runs (flow reports, the project's scripts and whole sign-off runs; slack in
ps; the original design from f9ffd63, which 09bf894 and 813dff7 repeat, and the ECO from
813dff7):

.. list-table::
   :header-rows: 1

   * - figure
     - view_engine
     - view_engine, ECO
     - palani_bp
     - palani_bp, ECO
   * - flow, final: setup SS / ss_cap, hold FF
     - +64.9 / +58.2, +10.2
     - +20.9 / +11.3, +10.8
     - +18.1 / +16.1, +12.0
     - +16.7 / +17.0, +12.2
   * - sign-off: setup, hold
     - +73.1, +9.8
     - +31.2, +10.1
     - +45.0, +10.5
     - +42.9, +12.0
   * - flat timing, func: setup SS, hold FF
     -
     -
     - +9.2, +10.2
     - +6.2, +10.8
   * - flat timing, shift: setup SS, hold FF
     -
     -
     - +751.7, +10.2
     - +748.6, +10.8
   * - static drop VDD, VSS (sign-off)
     - 0.33%, 0.24%
     - 0.33%, 0.24%
     - 1.61%, 1.16%
     - 1.64%, 1.19%
   * - power on the workload, TT (sign-off)
     - 47.7 mW
     - 48.6 mW
     - 233.9 mW
     - 237.5 mW
   * - standard cells, cell area
     - 32,109, 4,295.8 um2
     - 33,840, 4,495.9 um2
     - 28,491, 4,442.5 um2
     - 28,491, 4,442.5 um2
   * - SLVT share (``make slvt``)
     - 6.0%
     - 6.3%
     - 10.5%
     - 10.5%
   * - hold delay cells (SI, D, other)
     - 1,916 (1,004, 544, 368)
     - 1,916: the ECO check counts no added cell
     - 2,197 (131, 954, 1,112)
     - 2,197
   * - banned cells
     - 9,677
     - 0
     - 0
     - 0
   * - resized and added by the ECO
     -
     - 165 of 32,117 (0.51%)
     -
     - 2 of 28,501 (0.01%)
   * - scan shift
     - 4 chains pass
     - 4 chains pass
     - 21 chains pass
     - 21 chains pass
   * - floorplan check
     - pass (utilization 56.7% final)
     - fails on utilization alone: 58.3% against the start's 52% within 6
       (the specification plans near 70% at most after the ECO); run by hand
       in the working build, not part of ``make signoff`` at 813dff7. The ECO mode
       since b773c2a judges the start on the frozen layout and 58.3% against the 70%
       plan, and passes (``runs/floorplan_eco.rst``)
     - pass, 16 of 16 planted cases fail
     - pass, run by hand in the working build; the ECO mode passes too
   * - four-state run from power-up (RTL)
     -
     -
     - pass, 6,513 cycles
     - RTL unchanged, not repeated
   * - four-state run on the routed netlists (``make four-state-netlist``, working build at
       1b645f1, not part of ``make signoff``)
     -
     -
     - fails the same way as the ECO'd netlists
     - fails, a listed miss: 6,511 errors in 6,513 cycles, from 19 unknown ``scan_out`` bits
       (chain ends without reset) and one sample of ``vox_last`` unknown in the reset (see the
       README)

The top after the functional ECO at its outputs (release 1.1, configuration
``palani_bp_outputs_eco``), from the working build with the sources of e842259 (run record
*Functional ECO at the outputs*):

.. list-table::
   :header-rows: 1

   * - figure
     - palani_bp, ECO
     - palani_bp, outputs ECO
   * - flow, final: setup SS / ss_cap, hold FF
     - +16.7 / +17.0, +12.2
     - +50.2 / +34.4, +12.2
   * - sign-off: setup, hold
     - +42.9, +12.0
     - +38.5, +12.0
   * - flat timing, func and shift: setup SS, hold FF
     - +6.2, +10.8 and +748.6, +10.8
     - +20.9, +10.8 and +748.6, +10.8
   * - static drop VDD, VSS (sign-off); power (TT)
     - 1.64%, 1.19%; 237.5 mW
     - 1.64%, 1.19%; 237.5 mW
   * - cells added, removed, moved, resized; nets rerouted (sign-off frozen check)
     -
     - 23, 0, 0, 0; 82 (55 whose connections changed)
   * - four-state run on the routed netlists
     - 6,511 errors in 6,513 cycles
     - pass
   * - scan shift, equivalence with the RTL
     - 21 chains pass; equivalent to the frozen RTL
     - 21 chains pass through the gates; equivalent to the patched RTL

The top's port registers, at SS (``make DESIGN=palani_bp port-clocks``, f9ffd63): clock latency
485.6 to 529.0 ps, skew 0.5 to 40.0 ps by group (load_in 11.5, load_out 4.5, voxel_in 40.0,
voxel_out 36.9 ps on ``clk_core``; ring_in 2.9, ring_out 0.5 ps on ``clk_ring`` at 180 ps).

The first closure's stage tables below are kept as history.

Partition (view_engine), first closure
--------------------------------------

Stages of the run at commit ca6251e (flow unchanged since 0241371), SS for
setup and FF for hold, with the flow's raised-capacitance corner (ss_cap):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS
     - WNS ss_cap
     - TNS
     - hold FF
     - overflow
     - DRC
     - cells
     - cell area
     - SLVT
   * - placement (ideal clocks)
     - +61.4
     - +55.5
     - 0
     - n/a
     - n/a
     - n/a
     - 28,282
     - 3,929.0
     - 6.4%
   * - clock tree and repair
     - +48.0
     - +41.8
     - 0
     - +6.5
     - n/a
     - n/a
     - 29,778
     - 4,076.2
     - 5.9%
   * - routed and filled
     - +71.6
     - +65.3
     - 0
     - +7.3
     - 0 after repair
     - 0
     - 32,158
     - 4,294.6
     - 5.8%
   * - sign-off (whole run, RTL 9867681)
     - +82.6
     - n/a
     - 0
     - +9.6
     - n/a
     - clean
     - 32,158
     - 4,294.6
     - 5.8%

Top (palani_bp), first closure
------------------------------

Stages of the run at commit ca6251e, on the partition's views:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS
     - WNS ss_cap
     - TNS
     - hold FF
     - overflow
     - DRC
     - cells
     - cell area
     - SLVT
   * - placement (ideal clocks)
     - +15.2
     - +6.7
     - 0
     - n/a
     - n/a
     - n/a
     - 26,102
     - 4,176.1
     - 6.2%
   * - clock tree and repair
     - -22.7
     - -27.1
     - -37.7
     - +8.2
     - n/a
     - n/a
     - 28,935
     - 4,428.8
     - 8.0%
   * - routed and filled
     - +24.9
     - +28.0
     - 0
     - +6.5
     - 0 after repair
     - 0
     - 36,274
     - 4,962.1
     - 9.9%
   * - sign-off (whole run, RTL 9867681)
     - +67.2
     - n/a
     - 0
     - +5.6
     - n/a
     - clean
     - 36,274
     - 4,962.1
     - 9.9%
   * - flat timing (both levels' netlists and parasitics)
     - +21.0
     - n/a
     - 0
     - +6.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - decided
   * - ``view_engine/01_first_synthesis.rst``
     - ENGINE_CYCLES_PER_VOXEL = 2 from the first cell count
   * - ``view_engine/02_floorplan.rst``
     - the partition's outline and SRAM row
   * - ``view_engine/03_first_placement.rst``
     - placed timing within 5% of the period
   * - ``view_engine/04_partition_ci.rst``
     - the partition's CI flow
   * - ``view_engine/05_clock_tree_and_routing.rst``
     - clock tree, routing, fill and views
   * - ``palani_bp/01_floorplan.rst`` to ``05_partition_views.rst``
     - the top's floorplan, grid, placement, constraints and the move to the
       partition's own views
   * - ``palani_bp/06_routing_and_signoff.rst``
     - the top's clock tree, routing, GDS and first sign-off runs
   * - ``palani_bp/07_scan_restitch.rst``
     - the top's chains stitched again by clock branch after the tree
       (hold cells 7,306 to 1,654 on the first grid)
   * - ``palani_bp/08_clock_tree.rst``
     - the top's clock tree read; no shorter trunk
   * - ``palani_bp/09_static_drop.rst``
     - where the top's static drop is spent, and the grid designed from it
       (5.27% to 1.61% on VDD)
   * - ``view_engine/06_sram_pin_vias.rst``
     - no supply via beside an SRAM's signal pin (M4.S.2)
   * - ``kit_update.rst``
     - the kit update applied by script to a copy of the platform
   * - ``eco.rst``
     - the kit update's ECO at both levels
   * - ``floorplan_eco.rst``
     - the floorplan checks on the ECO'd layouts of both levels
   * - ``eco_outputs.rst``
     - the functional ECO at the top's outputs (release 1.1), its checks and planted faults
   * - ``power_1_1.rst``
     - release 1.1's power by group and cell class, clock trees and hold cells; the 1.2 goals
       need 33% of the partition's and 43% of the top's power outside the SRAMs, more than
       layout can recover
   * - ``lp_partition.rst``
     - the release 1.2 partition: tree, restitch and recovery, two whole sign-off runs and a
       third attempt by clock gating in synthesis (47.44 mW against the goal of 43.7 mW,
       every other check passing)
   * - ``lp_top.rst``
     - the release 1.2 top: the fixes of its first build (port buffers after the ``scan_out``
       gates, setup moves in recovery, the partitions' clock offset, repair constraints), a
       whole sign-off run (own power 42.72 mW against 38.8 mW, every other check passing),
       three attempts at the goal, and the before-and-after table against 1.1
   * - ``lp_crossings.rst``
     - release 1.3's top: the register crossings after a reset of one side and the four runs that
       fail on release 1.2's RTL, ``scan_en`` timed in shift mode, the repair constraints' first
       two tries, the M3 corner marker at a partition's edge and its keep-out in the final stage,
       SIGNOFF PASS at 03c3c44's sources, and the before-and-after table against 1.2
   * - ``lp_reset_edge.rst``
     - release 1.4's top: the configuration sender's reset edge and the run ``reset_overlap``
       that fails on release 1.3's RTL, the hand-off's SDC, the port insertion of the first
       build and the trunk trim in the final stage, SIGNOFF PASS at e8d59b8's sources, and the
       before-and-after table against 1.3
   * - ``lp_sram_gating.rst``
     - release 1.2 with the SRAM clock gates: planted gate faults, power by group, by SRAM and
       by copy before and after at each level, the SRAM gates in the trees, flat timing, port
       insertion and hold cells; both levels SIGNOFF PASS at da61b06. The SRAM gates' test
       enable, which that build's scan stage had put on ``scan_en``, its fix, the top's recovery
       budgets for flat timing, and both levels SIGNOFF PASS again at 76f9532
