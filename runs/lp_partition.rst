Release 1.2 partition
=====================

The partition of release 1.2 is built again from the RTL on the updated kit
(``make DESIGN=view_engine lp-checks``, build ``build/lp/view_engine``). The banned
cells are left out of synthesis and of every stage, whose log counts them at each
save (zero at every stage). The floorplan is read from release 1.0's floorplan,
which 1.1 kept, so the outline, the 248 pins and the eight SRAMs stand exactly where
1.1 has them (``make DESIGN=view_engine lp-floorplan-compare``). Synthesis gave 26,259
cells against 28,271 for 1.1's ECO'd netlist, and the start utilization is 53.8%
(target 52% within 6). The finished layout is at 55.6% against at most 70%.

Two layouts were signed off whole with ``signoff/view_engine_lp.toml``. The first kept
1.1's tree stage (``flow/common/cts.tcl``) and no recovery, run by hand at commit
7949aef with the stage scripts given on make's command line. The second is the 1.2
flow at commit 4ee489b with the recovery stage of f7a1cea: the designed tree
(``flow/lp/view_engine/cts.tcl``), the chains stitched again by clock branch, and the
recovery stage ``flow/lp/common/recover.tcl`` on the routed database.

Clock tree
----------

The partition has eight clock gates (the view parameter beats). Each is moved to the
centroid of its registers, and its branch is built as leaves of 16 registers behind
one driver beside the gate. The tree builder then builds the tree above the gates on
``clk_core`` alone, so it taps each gate early instead of delaying the ungated
registers. Gates are moved, never copied. The tree stage's log at 4ee489b:

::

  clock buffers 184: 122 above the gates, 62 below them, 16 driving a single buffer
  worst slack ss: setup 50.5 ps, hold 23.7 ps
  worst slack ff: setup 228.3 ps, hold 8.0 ps
  banned cells at 6_cts: 0

The chains keep their flops and their first and last flop, and their links follow the
tree's leaves. That took the hold cells on scan inputs from 1,004 to 29.

Recovery
--------

The recovery stage visits cells from the most setup slack down and moves each to a
higher threshold voltage or a lower drive where setup at SS and at the raised
corner keeps 20 ps, or what the end had if that was less. Clock cells, SRAMs, taps,
port buffers and cells on no timed path are left alone. Its report
(``build/lp/view_engine/reports/7_recover.txt``):

::

  threshold voltage SLVT to LVT         281
  threshold voltage SLVT to RVT         505
  threshold voltage LVT to RVT         4975
  downsized                            3395
  taken back after routing              534
  hold cells added                        0
  nets routed again                    7006
  banned cells                            0
  SLVT share                           4.1% (before 6.6%)
  worst setup at ss                     24.6 ps (before 64.1 ps)
  worst setup at ss_cap                 20.0 ps (before 58.2 ps)
  worst hold at ff                      12.3 ps (before 9.2 ps)

Sign-off
--------

Both whole runs passed every check but the power goal. The second is recorded in
``runs/signoff.csv`` and gave SIGNOFF FAIL on ``goals`` alone
(``fail power_mw: 47.445 (at most 43.7)``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 (``view_engine_eco``)
     - 1.2 with 1.1's tree
     - 1.2
   * - ``power_mw``
     - 48.59 mW
     - 48.09 mW
     - 47.44 mW
   * - clock / sequential / combinational
     - 2.46 / 6.11 / 6.39 mW
     - 2.62 / 6.10 / 5.73 mW
     - 2.34 / 6.07 / 5.40 mW
   * - SRAMs (``macro_power_mw``)
     - 33.63 mW
     - 33.63 mW
     - 33.63 mW
   * - leakage
     - 1.05 mW
     - 1.05 mW
     - 1.05 mW
   * - setup func / shift at SS
     - +31.2 / +4,224 ps
     - +57.2 / +4,204 ps
     - +31.5 / +4,273 ps
   * - hold at FF (both modes)
     - +10.1 ps
     - +7.4 ps
     - +11.8 ps
   * - static drop
     - 0.33%
     - 0.25%
     - 0.29%
   * - clock latency, skew
     - 282.6, 11.5 ps
     - 282.7, 21.8 ps
     - 266.2, 24.3 ps
   * - cells placed, area
     - 33,840, 4,495.9 um\ :sup:`2`
     - 31,442, 4,260.1 um\ :sup:`2`
     - 30,836, 4,156.8 um\ :sup:`2`
   * - SLVT
     - 
     - 
     - 4.1%

By class (``scripts/power_breakdown.py`` on each run, as in the record *Power of
release 1.1*):

.. list-table::
   :header-rows: 1

   * - class
     - 1.1
     - 1.2
   * - clock buffers
     - 294, 2.453 mW
     - 184, 2.341 mW
   * - flops
     - 4,571, 6.114 mW
     - 4,571, 6.070 mW
   * - HB cells (hold and setup repair)
     - 2,248, 0.111 mW
     - 1,408, 0.127 mW
   * - inverters
     - 7,469, 1.609 mW
     - 5,772, 1.161 mW
   * - data buffers
     - 845, 1.081 mW
     - 1,010, 0.893 mW
   * - other logic
     - 18,405, 3.588 mW
     - 17,883, 3.223 mW
   * - SRAMs
     - 8, 33.628 mW
     - 8, 33.626 mW

Hold cells after routing (``scripts/hold_classes.tcl`` on the final database): 870,
of which 29 end on a scan input, 583 on a D pin, 129 on an SRAM pin and 129 inside
logic, against 1,916 (1,004 on scan inputs) in 1.1. The aim is at most 1,000.

Third attempt: clock gating in synthesis
----------------------------------------

The flops' clock pins are the largest share that synthesis can still act on: a register
behind a clock gate stops drawing it while its enable is low. Synthesis was run with
inferred clock gating (``SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R``, commit c2f2b78; the scan
stage ties the new gates' test enable to ``scan_en``, 23b2f96), in a build of its own with
the rest of the 1.2 flow unchanged. It put 178 gates in front of 1,045 of the 4,571
registers. The tree stage gave each gate a leaf buffer, so the tree grew from 184 to 421
clock buffers, and hold cells rose from 870 to 1,042. The finished netlist proved equal to
the RTL, and scan shift passed on all four chains.

Sign-off ``--only power`` and ``--only slack,electrical`` on that build:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.2 with inferred gates
   * - ``power_mw``
     - 47.445 mW
     - 47.343 mW
   * - clock / sequential / combinational
     - 2.34 / 6.07 / 5.40 mW
     - 3.05 / 5.57 / 5.10 mW
   * - setup, hold
     - +31.5, +11.8 ps
     - +31.6, +6.7 ps

The flops saved 0.50 mW and the logic 0.31 mW (the enable multiplexers went), but the new
leaf buffers cost 0.54 mW and the gates 0.24 mW. The workload keeps most enables high, so
the net gain is 0.10 mW. It is not taken into the release, because it costs 237 clock
buffers and 5 ps of hold margin for 0.2% of power.

The power goal
--------------

The 1.2 partition draws 1.14 mW (2.3%) less than 1.1's, 7.6% of the power that is not
the SRAMs'. The goal of 43.7 mW needs 3.75 mW more, 27% of the 13.82 mW that is left
outside the SRAMs. Of that, the flops' clock pins take 4.34 mW and the tree's charge of
the sink pins 1.03 mW, which no layout change touches. Three attempts have been made
(1.1's tree on the new netlist, 48.09 mW; the designed tree with recovery, 47.44 mW; and
inferred clock gating on top of it, 47.34 mW). The SRAMs' clock energy, which is charged on
every cycle, is what limits the goal, and gating it changes the frozen RTL. The goal stands
in ``signoff/pending`` with the release figure of 47.44 mW.

Not run on this layout: a whole sign-off run of the gated build.
