Release 1.4 configuration sender's reset edge
=============================================

Release 1.4 changes the delivered top of release 1.3 once and lays it out again from synthesis:
its RTL makes the configuration sender take its bundle at the edge where its own reset makes a
high request fall (``eco/crossing_reset_edge.patch``, applied by ``make lp-rtl`` after
``eco/register_crossings.patch``). The hand-off now carries each mode's SDC as the level's
sign-off configuration reads it. The top was built again in ``build/lp/palani_bp`` with every
stage and check of release 1.3, and its final stage now trims the trunk delay cells' threshold
voltage on the routed top. The partition is untouched: ``make DESIGN=view_engine lp-gds lp-views``
rebuilt nothing, and its whole sign-off run, whose bench takes the new crossing files and runs,
gave release 1.2's figures again (``runs/signoff.csv`` unchanged).

A ring reset just after a core reset
------------------------------------

In release 1.3 a ring reset that took effect just after a core reset ended could give the first
tile after the core reset the ``CONFIG`` of before it (design review R40). Through the core reset
the configuration sender held its request high with the bundle that it had taken before the reset,
since the core's receiver held its acknowledge at 0. When the core's reset ended, the receiver
acknowledged that request without a capture, as release 1.3 intends. If the ring's reset then took
effect before the sender had seen that acknowledge, the reset forced the request low without
taking a bundle, and the receiver took that fall as the next transfer: it captured the bundle from
before the core reset, ``ring_sync`` set ``configured`` on it, and ``tile_sequencer`` started the
tile with its ``run`` and ``out_shift``.

The mend is in ``handshake_sender``: where the sender's own reset finds its request high, the
bundle gate is also enabled, so that the bundle is taken at the edge where the request falls. The
ring node's registers take their reset values at that same edge, so the bundle holds the
``CONFIG`` that the ring held when its reset took effect. The bundle still changes only together
with a request edge, so the crossing's bound is unchanged. The status sender (``SEND_IN_RESET``)
never forces its request and is unchanged.

The bench run ``reset_overlap`` (``tb/README.rst``, section "Register crossings of release 1.4")
asserts ``rst_ring_n`` at 17 moments from 30 ns before to 50 ns after the release of a 600-cycle
core reset, with ``CONFIG`` out_shift 3 held before it and out_shift 5 written in it, and a
one-pass tile offered from the first cycle after it. Verilator, ``+period_ns=0.9375``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 RTL
     - release 1.4 RTL
   * - ``reset_overlap``
     - fails in its third round: ring reset 20 ns before the release, in effect 3.9 ns after the
       core's, tile at out_shift 3 where 5 is expected
     - passes: 15 tiles at out_shift 5, the two with the ring reset 30 and 25 ns before the
       release at the default 0; 59,498 cycles in 1.5 s
   * - ``ring_reset`` of the sign-off list, which runs it last
     - fails at 36,966.1 ns on the same message
     - passes, 89,152 cycles in 1.8 s

The other runs of the sign-off list, ``power_up`` and the four crossing runs of release 1.3 pass
with the patched RTL with their cycle counts of release 1.3. ``reset_overlap`` also passes at
``+period_ns=0.8333``. The partial sign-off run of CI's function group on the patched RTL (lock,
design, bench, coverage, mutants) passed, with the survivors of release 1.3 and no new one.

The hand-off's SDC
------------------

``scripts/handoff.py`` took each level's SDC by name, ``constraints/DESIGN.MODE.sdc``, so the
1.3 top's hand-off carried ``constraints/palani_bp.shift.sdc``, release 1.2's shift constraints,
which hold ``scan_en`` at 1, where its sign-off read ``constraints/palani_bp.lp.shift.sdc``
(design review R41). The script now reads the ``[[mode]]`` tables of the level's sign-off
configuration (``--signoff``) and copies each mode's one SDC as ``DESIGN.MODE.sdc``, naming the
source in the manifest; a mode without exactly one SDC, or a configuration without modes, stops
it. ``make handoff`` and ``make lp-handoff`` pass each configuration. ``tests/cases/handoff_modes.sh``,
in CI, checks three modes with distinct files and sees a missing SDC and a configuration without
modes refused.

Port clock insertion and the trunk trim
---------------------------------------

The first build of 1.4 met every check of the flow, but its port registers' clock insertion
missed release 1.1's by more than 10 ps. The tree stage had set ``clk_core``'s trunk delay to one
BUFx2 with the port registers' mean 8.9 ps later than 1.1 at SS on its placement estimate, the
nearest that whole cells gave, and the routed and extracted top read it 11.5 ps later at SS and
8.6 ps at FF. By group, ``load_in`` was 511.6 to 527.8 ps at SS against 1.1's 495.2 to 506.6
(latest register +21.2 ps), and ``load_out``, ``voxel_in`` and ``voxel_out`` were 11 to 17 ps late
at one end.

Swapping the trunk delay cell's threshold voltage changes no footprint, pin or wire. On the routed
top it moved the ``clk_core`` port registers' mean to +1.4 ps at SS and +4.4 at FF with LVT
(``load_in``'s latest register still +11.1 ps) and to -4.9 and +1.9 ps with SLVT, every group's
earliest and latest register within 8.2 ps. The top's worst setup at SS (+24.9 ps) and hold at FF
(+15.4 ps) read the same with each of the three cells. The final stage now does this on every
build, after the keep-out reroute and before fill: it extracts the routed top, and for each
clock's trunk delay cells takes the threshold voltage that brings the worst of the groups'
earliest and latest registers at SS and FF, and the clock's mean, nearest 1.1's. On this build it
took SLVT for ``clk_core`` (worst 8.1 ps) and kept RVT for ``clk_ring`` (worst 9.3 ps, the
``ring_out`` registers early at SS; a faster cell would move them further).

.. list-table:: port registers, routed and extracted (``make DESIGN=palani_bp lp-port-clocks``)
   :header-rows: 1

   * - group
     - 1.1 at SS
     - 1.4 at SS
     - 1.1 at FF
     - 1.4 at FF
   * - ``load_in``
     - 495.2 to 506.6
     - 495.2 to 511.5
     - 268.5 to 274.2
     - 270.5 to 281.6
   * - ``load_out``
     - 497.2 to 502.1
     - 497.4 to 499.6
     - 270.3 to 274.5
     - 272.6 to 275.0
   * - ``voxel_in``
     - 498.4 to 540.0
     - 493.9 to 537.6
     - 269.5 to 303.6
     - 273.2 to 299.5
   * - ``voxel_out``
     - 502.0 to 540.0
     - 493.9 to 537.6
     - 274.5 to 303.6
     - 273.2 to 299.5
   * - ``ring_in``
     - 183.5 to 186.6
     - 174.8 to 178.6
     - 95.3 to 97.8
     - 93.8 to 97.2
   * - ``ring_out``
     - 184.8 to 185.4
     - 175.5 to 176.1
     - 95.7 to 96.3
     - 95.1 to 95.7

Engines 1 to 3 take their clock from the trunk ahead of the delay cell and engine 0 from the hub
behind it, so the trim moved the top's registers and engine 0 16 ps earlier at SS against engines
1 to 3. Flat timing went from +13.2 to +20.1 ps setup at SS and from +9.4 to +12.9 ps hold at FF
in functional mode. In flat timing at SS the partitions' registers stand 28 to 42 ps after the
top's (means of one register in 17 of each level: top 493.4 ps, partitions 521.2 to 535.6 ps).

The M3 keep-out of release 1.3's final stage stays: it guards the corner of the partition's M3 at
the listed marker, which every top layout has there. On this build it rerouted one net
(``net5677``), and the route was clean.

Sign-off and before and after
-----------------------------

``signoff run signoff/palani_bp_lp.toml --record`` on the working build at e8d59b8's sources gave
SIGNOFF PASS (``signoff/palani_bp_lp.txt``, figures in 135b384), and the partition's whole run at
7aa1cdc's sources gave SIGNOFF PASS with its release 1.2 figures (``signoff/view_engine_lp.txt``).
Release 1.3's top is the build signed off at 8f803aa (run record *Release 1.3 register crossings
and scan_en timing*).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 top
     - 1.4 top
   * - sign-off setup, hold (func)
     - +31.0, +10.6 ps
     - +30.1, +14.8 ps
   * - sign-off shift setup, hold
     - +751.6, +10.6 ps
     - +737.5, +14.8 ps
   * - flat timing: func setup SS, hold FF; shift setup, hold
     - +20.1, +8.4, +749.0, +10.8 ps
     - +20.1, +12.9, +738.2, +12.9 ps
   * - power: own, whole
     - 27.95, 146.71 mW
     - 28.03, 146.79 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 2.57, 4.89, 1.99 mW
     - 2.66, 4.90, 1.96 mW
   * - clock buffers (``scripts/power_breakdown.py``)
     - not counted
     - 653
   * - hold delay cells (aim 1,500)
     - 1,396 (SI 118, D 675, other 603)
     - 1,504 (SI 129, D 392, other 983)
   * - static drop (sign-off)
     - 1.00%
     - 1.00%
   * - SLVT
     - 6.4%
     - 5.9%
   * - cells at synthesis, placed
     - 20,464, 28,593
     - 20,485, 28,524
   * - registers below the clock hub at SS (group means, ``lp-clock-insertion``)
     - 272 to 294 ps
     - 312 to 328 ps (trunk to the hub's output 186.3 ps)
   * - port registers against 1.1, worst group end
     - 12.0 ps (voxel stream's latest at FF)
     - 9.3 ps (``ring_out`` at SS)

The top's hold cells are 4 over the aim of 1,500; no attempt was made on them in this release. Its
recovery stage took hold from -18.3 to +13.5 ps at FF with 107 cells.

``make lp-handoff`` on the working build wrote ``build/handoff/lp``, whose ``palani_bp.shift.sdc``
is ``constraints/palani_bp.lp.shift.sdc`` (manifest and ``cmp``).

Not run for 1.4: the four copies' own power runs (the partition and its activity are 1.2's), a
clean ``make signoff`` of all seven configurations (see *Releases*), and DRC with other seeds of
the deck's sample.
