Release 1.2 SRAM clock enables
==============================

Release 1.2's SRAM wrappers clock each macro through a kit clock gate enabled by the chip
enable of the same cycle (``eco/sram_clock_enable.patch``, applied after ``eco/outputs.patch``
by ``make lp-rtl``). The cause is the run record *Power of release 1.1* and design review R19:
each SRAM drew about 3.0 mW of Liberty clock-pin power on every cycle, enabled or not, and no
layout change of the first 1.2 build reached the power goals (run records *Release 1.2
partition* and *Release 1.2 top*). Both 1.2 levels were built again from synthesis in
``build/lp`` with every stage and check of the first build.

The sections from "Checks of the change" to "Clock trees, timing and hold" give the first
gated build: the partition's scripts at 4640d54, the top's at 9e77f58, and the whole sign-off
runs ``signoff run signoff/view_engine_lp.toml --record`` and ``signoff run
signoff/palani_bp_lp.toml --record`` at da61b06. "Before" there is the first 1.2 build
(partition 734a11c, top c119bf0). That build clocked the SRAMs in scan shift, and the section
"Test enable of the SRAM gates" gives the fix and the build that release 1.2 takes, signed off
whole at 76f9532 (excerpts in ``signoff/``).

Checks of the change
--------------------

The locked testbench passes all twelve runs on the 1.2 RTL, with the wrapper assertion and the
check bound to each macro's model live (sign-off's bench), and on both routed netlists of each
level from three random starts and all ones (sign-off's gatesim, 24 of 24 at each level). The
partition's and the top's synthesized netlists were unchanged by the assertion (digests
ad68dae1 and 991310c6 for the partition's synthesized and final netlists before and after).

The first netlist runs failed the wrapper assertion at the first falling edge from two random
starts: the gate's latch powers up in any state. The assertion and the macro check now start
at the second edge (d6015f4, da61b06).

Planted gate faults (``tests/cases/sram_clock_faults.py``, on the workload run; the faults
also run in CI and as sign-off's faults ``lp_sram_gate_*``):

.. list-table::
   :header-rows: 1

   * - fault in the wrappers
     - wrapper assertion
     - macro check
     - testbench data check
   * - none
     - silent
     - silent
     - passes
   * - gate enable tied high (R30)
     - 1,075,778 errors
     - 1,075,778 misses
     - passes
   * - macro clocked by ``clk`` (1.1's wiring)
     - silent
     - 1,075,778 misses
     - passes
   * - gate enable tied low
     - 261,332 errors
     - 205,144 misses
     - 25 errors
   * - gate enabled by the enable register's next state (R29)
     - 409,832 errors
     - 409,794 misses
     - 25 errors

The wrapper assertion reads the gate's output, so a macro wired past the gate is seen by the
macro check alone. Coverage of the 1.2 RTL is 99.83% of lines and of branches; mutants 30 of 30
and 18 of 20 in control logic, the two survivors those of release 1.1 (``tb/README.rst``).
Sign-off sets the mutant "gate enable stuck high" aside as an idle-RAM change; the faults above
cover it.

Power
-----

By group, sign-off power on the workload at TT (mW):

.. list-table::
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - ``power_mw``
     - 47.445
     - 29.660
     - 232.500
     - 146.610
   * - goal figure (partition, top's own)
     - 47.445 (43.7)
     - 29.660 (43.7)
     - 42.718 (38.8)
     - 27.970 (38.8)
   * - ``macro_power_mw``
     - 33.626
     - 15.346
     - 222.853
     - 137.149
   * - ``clock_power_mw``
     - 2.344
     - 2.517
     - 2.698
     - 2.586
   * - ``sequential_power_mw``
     - 6.070
     - 6.060
     - 4.982
     - 4.875
   * - ``combinational_power_mw``
     - 5.404
     - 5.736
     - 1.967
     - 2.000
   * - ``leakage_power_mw``
     - 1.046
     - 1.048
     - 0.832
     - 0.828

The macro figure holds each SRAM's Liberty power and the limits' ``macro_mw`` (1.2, 2.0 and
3.5 mW). The Liberty power of the SRAMs fell from 24.03 to 5.75 mW in the partition (3.00 to
0.72 mW each) and from 18.07 to 3.51 mW at the top:

.. list-table::
   :header-rows: 1

   * - top SRAM
     - clock edges on the workload (35,186 cycles)
     - before (mW)
     - after (mW)
   * - ``u_fetch.g_slot[0].u_phase_a.u_ram``
     - 6,656
     - 3.017
     - 0.689
   * - ``u_fetch.g_slot[0].u_phase_b.u_ram``
     - 6,656
     - 3.006
     - 0.679
   * - ``u_fetch.g_slot[1].u_phase_a.u_ram``
     - 7,680
     - 3.017
     - 0.769
   * - ``u_fetch.g_slot[1].u_phase_b.u_ram``
     - 7,680
     - 3.022
     - 0.774
   * - ``u_accum.g_bank[0].u_accumulators.u_ram``
     - 2,048
     - 3.005
     - 0.300
   * - ``u_accum.g_bank[1].u_accumulators.u_ram``
     - 2,048
     - 3.006
     - 0.300

The partition's sign-off takes its activity from ``u_engine_2``, whose window banks had the
most clock edges in the RTL workload run (57,336, against 57,278, 57,274 and 56,596). Each copy
was also run through sign-off's power with its own activity (``scripts/copy_power.py write``,
``signoff run build/lp/copies/copy_K.toml --only power``; copy 2 is the whole run). Copy 1
draws the most, by its logic, not its SRAMs. Every copy meets 43.7 mW.

.. list-table::
   :header-rows: 1

   * - copy
     - ``power_mw``
     - ``clock_power_mw``
     - ``sequential_power_mw``
     - ``combinational_power_mw``
     - ``macro_power_mw``
     - ``leakage_power_mw``
   * - ``u_engine_0``
     - 29.604
     - 2.517
     - 6.044
     - 5.702
     - 15.341
     - 1.048
   * - ``u_engine_1``
     - 29.707
     - 2.517
     - 6.073
     - 5.775
     - 15.341
     - 1.048
   * - ``u_engine_2``
     - 29.660
     - 2.517
     - 6.060
     - 5.736
     - 15.346
     - 1.048
   * - ``u_engine_3``
     - 29.651
     - 2.517
     - 6.055
     - 5.794
     - 15.285
     - 1.048

The whole top from the four copies' own figures is 27.97 + 118.62 = 146.59 mW (sign-off, with
copy 2 counted four times: 146.61 mW). Each window bank of each copy was enabled on 19.8% to
20.5% of the workload's cycles; the table of all 32 banks (clock edges, enabled cycles from the
time chip enable was high, power) is written by ``scripts/copy_power.py table --runs
build/lp/copies --cycles 35186``. In every bank the enabled cycles read 4 more than the edges,
from the check's start; the macro check itself found no edge without chip enable and no
enable without its edge.

Clock trees, timing and hold
----------------------------

Each SRAM's gate stands 1 um in front of its macro's clock pin and drives it alone. At ICGx1 the
pin's 25 fF gave 386 ps of slew, and a tree built with the gates that small tapped them 65 ps
early. In the partition the gates are now sized before the tree, where the unbuffered clock
net takes every gate to ICGx8DC, and the tree builder then sees their delay: the SRAMs are
clocked at 300.5 to 311.5 ps at SS against a register mean of 304.5 ps (FF: 166.9 to 173.9
against 166.2), with 40.8 ps of slew at the pins. At the top the gates are ICGx6p67DC, driven
from the net that feeds the nearest leaf, at 573 to 608 ps from the port at SS against 557 to
593 ps for the ungated registers (tree stage's estimate).

The first top build missed flat functional setup by 25.3 ps. The partitions' registers stood
60 to 120 ps after the top's mean, so the mean over the whole hierarchy, from which the port
budgets count, lay about 50 ps after the top's own, and the stream input paths lost that much
(``vox_ready`` to ``u_sequencer.credits[2]``, -25.3 ps). Inside ``u_engine_1`` an adder path read
-15.5 ps flat against +29.5 ps alone, because one full adder's carry arc read 51.9 ps there and
26.4 ps in the other copies and alone, with the same load and slews. Two changes closed it: the
tree stage aims each partition's clock pin at the top registers' mean less the partition's
insertion from its view (287.7 ps at SS), over the trunk and hub taps with up to ten delay
buffers, among the choices with 30 ps of boundary slack (pins at 294 to 338 ps); and the
partition's recovery keeps 60 ps of setup instead of 20.

.. list-table::
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - sign-off setup, hold
     - +31.5, +11.8 ps
     - +70.7, +14.2 ps
     - +30.3, +14.8 ps
     - +27.6, +15.0 ps
   * - flat timing: func setup SS, hold FF; shift setup
     -
     -
     - +6.0, +12.3, +742.7 ps
     - +23.6, +14.5, +726.7 ps
   * - clock buffers
     - 184
     - 233
     - 715
     - 650
   * - hold delay cells (aim)
     - 870 (1,000)
     - 1,045 (1,000)
     - 1,528 (1,500)
     - 1,504 (1,500)
   * - hold cells by end: SI, D, SRAM, logic
     - 29, 583, 129, 129
     - 55, 692, 187, 111
     - 143, 588, 340, 455
     - 117, 574, 325, 488
   * - static drop (sign-off)
     - 0.29%
     - 0.15%
     - 1.60%
     - 1.00%
   * - SLVT
     - 4.1%
     - 4.1%
     - 5.8%
     - 5.5%

Both hold aims are missed, the partition's by 45 cells and the top's by 4. In the partition
the route stage's hold repair added 375 cells on three ends, after its setup repair, and the
D-pin class grew by 109 cells. No further attempt was made.

Port clock insertion, routed and extracted (``make DESIGN=palani_bp lp-port-clocks``), against
release 1.1 (*Interface and behaviour*, section "Clock insertion at the ports"):

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 at SS
     - 1.2 at SS
     - 1.1 at FF
     - 1.2 at FF
   * - ``load_in``
     - 495.2 to 506.6
     - 497.7 to 505.8
     - 268.5 to 274.2
     - 272.3 to 279.4
   * - ``load_out``
     - 497.2 to 502.1
     - 496.1 to 516.4
     - 270.3 to 274.5
     - 272.0 to 279.7
   * - ``voxel_in``
     - 498.4 to 540.0
     - 507.7 to 533.4
     - 269.5 to 303.6
     - 278.7 to 293.7
   * - ``voxel_out``
     - 502.0 to 540.0
     - 501.7 to 533.4
     - 274.5 to 303.6
     - 272.2 to 293.7
   * - ``ring_in``
     - 183.5 to 186.6
     - 175.0 to 178.2
     - 95.3 to 97.8
     - 94.3 to 97.5
   * - ``ring_out``
     - 184.8 to 185.4
     - 176.7 to 177.4
     - 95.7 to 96.3
     - 96.4 to 97.2

The mean over each clock's port registers is within 10 ps of 1.1 at SS and FF (tree stage:
-4.3 and -2.0 ps for ``clk_core``, -7.9 and 0.0 ps for ``clk_ring``). Every group's earliest and
latest register is within 10 ps of 1.1 but the latest of ``load_out`` at SS, 14.3 ps later.

Test enable of the SRAM gates
-----------------------------

The SRAM gate check (``scripts/check_sram_gates.py``, design review R35), run on the first
gated build's final netlists, failed on all 14 gates: each gate's SE was on ``scan_en``, not on
its tie cell, so every SRAM would have been clocked in scan shift. Synthesis had tied SE low as
the RTL says, and the check passed on both synthesized netlists. The 1.2 scan stage then moved
SE of every clock gate on a TIELO cell to ``scan_en``, a step meant for the gates that
synthesis infers, and the log read "SE of 8 inferred clock gates on scan_en" in the partition
and 6 at the top. Equivalence runs with ``scan_en`` low and the macro check does not run in
shift, so nothing had failed, and the scan check required every gate's SE on ``scan_en``.

The scan stage now skips a gate whose output drives a macro, and the scan check holds an SRAM
gate's SE on a tie cell (f7f0847). Run on the first gated build's partition netlist, the scan
check now fails on all 8 gates. ``make signoff`` runs the gate check on each level's final
netlist, and CI runs it with its planted faults on the placed partition.

The partition was built again from the scan stage, and the top from synthesis. The partition's
recovery stage stopped on an end-of-line keep-out beside an unchanged flop, which four routing
attempts did not clear, because only changed cells beside a violation were moved. The stage now
moves the cells that a violation names when no changed cell is beside it, and the route closed
at the second attempt.

The rebuilt top missed flat functional setup by 0.8 ps (``vox_ready`` to
``u_egress.vox_data[70]``), with +40.1 ps on the same path at the top alone. Flat timing counts
the port budgets from the mean clock arrival at every register of the hierarchy, and the
partitions' 18,284 registers read 585.6 ps at SS against 541.0 ps for the top's 6,828, so the
input reference lay 41 ps later flat. The partitions' pins already take the earliest trunk taps
(293 to 306 ps at the tree stage against an aim of 290.3 ps). The top's recovery now reads the
``clk_core`` inputs with 45 ps less budget (``constraints/palani_bp.lp.recover.sdc``, 5f1acd9),
so that it leaves those paths the slack that flat timing needs. With the stream inputs alone
tightened, a scan input path failed by 0.2 ps in the same way, and the scan inputs were added.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, first gated build
     - partition
     - top, first gated build
     - top
   * - sign-off setup, hold
     - +70.7, +14.2 ps
     - +56.5, +8.2 ps
     - +27.6, +15.0 ps
     - +29.2, +12.3 ps
   * - power (top: own, whole)
     - 29.660 mW
     - 29.690 mW
     - 27.97, 146.61 mW
     - 28.20, 146.96 mW
   * - power by group: macro, clock, sequential, combinational, leakage
     - 15.35, 2.52, 6.06, 5.74, 1.05 mW
     - 15.35, 2.62, 6.09, 5.64, 1.05 mW
     - 137.15, 2.59, 4.88, 2.00, 0.83 mW
     - 137.27, 2.70, 4.83, 2.16, 0.84 mW
   * - flat timing: func setup SS, hold FF; shift setup
     -
     -
     - +23.6, +14.5, +726.7 ps
     - +20.1, +12.9, +736.3 ps
   * - clock buffers
     - 233
     - 283
     - 650
     - 658
   * - hold delay cells (aim)
     - 1,045 (1,000)
     - 943 (1,000)
     - 1,504 (1,500)
     - 1,247 (1,500)
   * - hold cells by end: SI, D, other
     - 55, 692, 298
     - 32, 568, 343
     - 117, 574, 813
     - 111, 455, 681
   * - static drop (sign-off)
     - 0.15%
     - 0.19%
     - 1.00%
     - 1.00%
   * - SLVT
     - 4.1%
     - 4.1%
     - 5.5%
     - 6.8%

The SRAMs' power is that of the first gated build: the partition's macro figure is the same,
and the top's differs by four times the partition's change. The partition's SRAMs are clocked
at 301.2 to 320.6 ps at SS against a register mean of 305.8 ps, and every gate is at the
largest ICG, so the latest stands 14.8 ps after the mean (first gated build: 7.0 ps).

Port clock insertion against release 1.1: the mean over ``clk_core``'s port registers is +1.4
ps at SS and +3.5 ps at FF (tree stage), and over ``clk_ring``'s -6.0 and +2.1 ps. Routed,
every group's earliest and latest register is within 10 ps of 1.1 but the latest of
``load_out``, 13.6 ps later at SS (515.7 against 502.1 ps) and 11.2 ps later at FF (285.7
against 274.5 ps).

Each copy's power from its own activity (``scripts/copy_power.py``, ``signoff run
build/lp/copies/copy_K.toml --only power``; copy 2 is the partition's whole run):

.. list-table::
   :header-rows: 1

   * - copy
     - ``power_mw``
     - ``clock_power_mw``
     - ``sequential_power_mw``
     - ``combinational_power_mw``
     - ``macro_power_mw``
   * - ``u_engine_0``
     - 29.636
     - 2.615
     - 6.070
     - 5.610
     - 15.341
   * - ``u_engine_1``
     - 29.739
     - 2.615
     - 6.101
     - 5.681
     - 15.341
   * - ``u_engine_2``
     - 29.690
     - 2.615
     - 6.088
     - 5.640
     - 15.346
   * - ``u_engine_3``
     - 29.682
     - 2.615
     - 6.083
     - 5.698
     - 15.285

The whole top from the four copies' own figures is 28.20 + 118.75 = 146.94 mW (sign-off, with
copy 2 counted four times: 146.96 mW). The window banks' duty is 19.8% to 20.5% in every copy,
as before, and the macro check found no edge without chip enable and no enable without its
edge.

Stale read data (design review R33) is poisoned in copies of the SRAM models by
``tests/cases/stale_read_poison.py``: the 1.2 RTL passes all twelve runs with them, and two
planted consumers that take read data a cycle late fail 9 and 12 of 12 runs with them and pass
with the locked models (``tb/README.rst``).

Not run
-------

- Stale read data is not poisoned in the netlist runs, which keep the locked models; the
  equivalence of each final netlist with the RTL carries the rule over (``tb/pending``).
- The first gated build's power, clock and hold tables above were not measured again on the
  fixed build beyond the figures of the last table.
