Release 1.2 top
===============

The top of release 1.2 is built again from the RTL with release 1.1's change at the outputs,
on the updated kit, over the 1.2 partition's views (``make DESIGN=palani_bp lp-checks``, build
``build/lp/palani_bp``). Its floorplan is read from release 1.0's, which 1.1 kept: outline,
the 329 pins, the six SRAMs, the four partitions and the keep-out stand where 1.1 has them
(``make DESIGN=palani_bp lp-floorplan-compare``), and the LEF abstract's outline and pins equal
1.1's (``lp-lef-compare``, 0 differences). The placement stage makes the 21 ``scan_out`` gates
of release 1.1, each with a port buffer. The tree stage (``flow/lp/palani_bp/cts.tcl``) builds
the trunk, the hub and each gate's subtree, sets each partition's clock pin, restitches the
chains by clock branch, and holds the port registers' mean latency to 1.1's with delay cells on
the trunk. The recovery stage (``flow/lp/common/recover.tcl``) works on the routed database.

The figures below are from the build of commit c119bf0 (THREADS=8) and the whole sign-off run
``signoff run signoff/palani_bp_lp.toml --record`` on it, excerpt in ``runs/signoff/palani_bp_lp.txt``.

First builds
------------

The first build of the 1.2 top in ``build/lp`` stopped or failed four times, each on a cause
that the copies of the placement used to develop the tree stage had not shown.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - sign-off ``--only slack,electrical``
     - setup -9.5 ps at SS (``vox_ready`` to ``u_accum.count[3]``); 21 ports without a buffer
     - the placement stage gated each ``scan_out`` port directly, so the gate drove the pin.
       Each gate now drives its port through a BUFx2 at the pin. The recovery stage started
       from ends that routing had left at -10 ps, which its setup floor kept; it now moves the
       slowest cells of such paths to a lower threshold voltage first, where hold allows
   * - recovery stage
     - stopped: "5 ends that met setup fail after recovery"; 4 pins over the slew limit
     - with the port buffers the routed start was at -27 ps. The setup moves reached +19 ps.
       Two hold cells on long wires broke the slew limit: a buffer beside the driver of each
       such net, routed, now repairs them. A repair of the whole design there rerouted 16,604
       nets and lost 50 ps, and was taken out
   * - ``make DESIGN=palani_bp lp-flat-timing``
     - func setup -40.4 ps at SS on ``vox_data[66]``
     - flat timing takes the port budgets from the mean clock arrival of all registers, of
       which the partitions hold 18,284 of 25,112. The tree stage had clocked every partition
       at the earliest tap, because the boundary slack that chose it included the partitions'
       scan pins, which the repair constraints time at the functional period. The choice now
       counts the functional pins alone, and the partitions' pins moved from 232 to 304 ps to
       314 to 371 ps at SS
   * - route stage
     - stopped: worst setup -120.7 ps at global route, below -90 ps
     - the later partition clock lengthened the ``scan_out`` paths, which the repair
       constraints still timed. Layout repair now reads
       ``constraints/palani_bp.lp.repair.sdc``, which leaves out the setup paths into the
       ``scan_out`` gates, as it does those of ``scan_en``

The flow's own final report (``make report``) reads the constraints before the extraction, so
its port budgets follow the unextracted clock: it gave +3.5 ps at SS and -4.0 ps at ss_cap on a
scan input path where the recovery stage, the flat timing run and sign-off, which read them
after the extraction, gave +24.5, +6.0 and +30.3 ps.

Tree stage and recovery
-----------------------

From the tree stage's log and the recovery report
(``build/lp/palani_bp/reports/7_recover.txt``):

::

  clock buffers 715: 5 trunk, 215 hub tree, 8 partitions, 456 gated subtrees, 6 SRAMs, 25 clk_ring
  clk_core trunk delay: HB1xp67_ASAP7_75t_R
  u_engine_0..3: clock from the hub, pins at 314, 370, 314 and 371 ps at SS (estimate)
  scan chains 0 to 4 restitched by clock leaf; chains 5 to 20 enter the partitions as they stand
  threshold voltage SLVT to LVT         234
  threshold voltage SLVT to RVT        1584
  threshold voltage LVT to RVT         1756
  setup fixes to a lower threshold        0
  downsized                            3936
  taken back after routing              340
  hold cells added                       50
  nets routed again                    7914
  SLVT share                           5.8% (before 12.1%)
  worst setup at ss                     24.5 ps (before 55.1 ps)
  worst setup at ss_cap                 20.0 ps (before 47.1 ps)
  worst hold at ff                      15.6 ps (before 10.4 ps)
  banned cells                             0

Before and after
----------------

Release 1.1 is the top after the functional ECO (``palani_bp_outputs_eco``, clean release run
at 81ba8e6, run record *Power of release 1.1*), and 1.2 the run above. The partition's columns
are in the record *Release 1.2 partition*. Power is sign-off's, on the workload at TT. The own
power is the whole top's less its four partitions' as each level's run gives them.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - whole top ``power_mw``
     - 237.52 mW
     - 232.50 mW
   * - own power (goal 38.8 mW)
     - 43.17 mW
     - 42.72 mW
   * - SRAMs (Liberty and ``macro_mw``)
     - 33.07 mW
     - 33.07 mW
   * - clock / sequential / combinational
     - 3.00 / 5.00 / 2.10 mW
     - 2.70 / 4.98 / 1.97 mW
   * - leakage
     - 0.81 mW
     - 0.83 mW
   * - clock buffers
     - 896, 2.986 mW
     - 715, 2.683 mW
   * - flops
     - 6,828, 5.002 mW
     - 6,828, 4.982 mW
   * - data buffers, inverters, other logic
     - 1.011, 0.245, 0.699 mW
     - 0.939, 0.251, 0.676 mW
   * - trunk to the hub's output, SS / FF
     - 133.2 / 74.5 ps
     - 216.5 / 116.5 ps
   * - registers below the hub at SS, group means
     - 365 to 389 ps
     - 274 to 320 ps (each register 271 to 352 ps)
   * - ungated registers from the port, SS / FF (min, mean, max)
     - 488.1, 504.0, 540.0 / 264.3, 273.4, 303.6 ps
     - 487.5, 503.1, 546.2 / 263.4, 271.7, 298.5 ps
   * - accumulator registers from the port, SS / FF
     - 496.2, 512.3, 544.7 / 275.0, 288.4, 303.0 ps
     - 510.9, 536.2, 568.2 / 297.5, 317.1, 347.1 ps
   * - partitions' ``clk_core`` pins, SS / FF
     - 202.4 to 245.1 / 110.0 to 141.8 ps
     - 276.8 to 315.5 / 150.2 to 179.4 ps
   * - port registers, each group's earliest and latest
     - see *Interface and behaviour*
     - within 10 ps of 1.1 at SS and FF (doc/integration.rst)
   * - hold cells (SI, D, SRAM pin, partition pin, logic)
     - 2,197 (131, 954, 411, 0, 701)
     - 1,528 (143, 588, 340, 2, 455)
   * - HB cells of setup repair
     - 749
     - 800
   * - SLVT share
     - 10.5%
     - 5.8%
   * - standard cells, area
     - 28,514
     - 28,832, 4,397.4 um\ :sup:`2`
   * - cells at synthesis
     - 20,365
     - 20,600
   * - sign-off setup / hold, func (SS / FF)
     - +38.5 / +12.0 ps
     - +30.3 / +14.8 ps
   * - sign-off setup / hold, shift (SS / FF)
     -
     - +744.3 / +14.8 ps
   * - flat timing func setup SS / hold FF, shift setup
     - +20.9 / +10.8 ps, +748.6 ps
     - +6.0 / +12.3 ps, +742.7 ps
   * - static drop VDD
     - 1.64%
     - 1.60%

The top's own power fell by 0.45 mW (1.0%), 4.5% of the part outside the SRAMs: 0.30 mW in
the clock tree, 0.04 mW in hold cells and 0.11 mW in flops and logic. The accumulator's 2,064 registers
sit later from the port than in 1.1, because the trunk carries the delay that keeps the port
registers at 1.1's latency while their subtrees are shorter below the hub. Hold cells are 28
over the aim of 1,500.

The power goal
--------------

Three attempts were measured with sign-off's power check, each on a build of its own.

.. list-table::
   :header-rows: 1

   * - attempt
     - own power
     - what changed
   * - designed tree and recovery (the release)
     - 42.72 mW
     - 715 clock buffers in place of 896; recovery at a 20 ps setup margin
   * - recovery at a 10 ps margin
     - 42.71 mW
     - few more cells could move: setup fell to +14.5 ps at SS and power by 0.01 mW
   * - clock gating inferred in synthesis
     - 42.04 mW
     - 219 gates before 1,221 register bits. Flops saved 1.07 mW, and 191 more clock
       buffers cost 0.28 mW. Sign-off slack and electrical passed (+29.9 / +14.0 ps), the
       netlist proved equal to the RTL and scan shift passed

The goal needs 3.92 mW more, 40.6% of the 9.65 mW outside the SRAMs, of which the flops' clock
pins take 3.93 mW and the tree's charge of the sink pins 0.92 mW. The SRAMs' clock energy,
charged on every cycle, is what limits it, and gating it changes the frozen RTL. The goal
stands in ``signoff/pending`` with the release figure. Clock gating in synthesis is not taken
into 1.2: it was measured after the release build was signed off, and its 0.68 mW would not
change the verdict.

Sign-off
--------

The whole run passed every check but two. ``goals`` failed on ``top_own_power_mw`` (42.718,
at most 38.8), which now stands in ``signoff/pending``, and ``levels`` is open because the
partition's own run is open on its power goal. The same checks of the project pass on this
build: floorplan and LEF comparison with 1.1, SLVT (5.8%), equivalence of the final netlist with
the patched RTL, scan shift through all 21 chains and the ``scan_out`` gates (25,112 flops),
four states from power-up on both routed netlists, and flat timing in both modes. Sign-off's
netlist simulation ran the bench's twelve runs, ``last_beat_reset`` included, on the
synthesized and on the final netlist, and all passed.

Not run on this build: sign-off of the inferred-gating build as a whole, and a clean rebuild
of all levels (the release run).
