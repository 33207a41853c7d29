Power of release 1.1
====================

Release 1.1 is the kit update's partition (``view_engine_eco``) under the top after the
functional ECO at its outputs (``palani_bp_outputs_eco``). Release 1.2 must take 10% off the
workload power at each level: the partition to 43.7 mW and the top's own power (the whole top
less its four partitions) to 38.8 mW. The plan counted the SRAMs at their ``macro_mw`` alone
(9.6 mW a partition, 15.0 mW at the top), which left 39.0 mW and 28.1 mW for layout to work
on. This record measures 1.1 and finds that sign-off adds the SRAMs' own Liberty power (24.0
and 18.1 mW) to ``macro_mw``, so far less is left for layout.

Figures are from the clean release runs of sign-off (workload at TT) and from the routed
databases of those runs, ``build/eco/view_engine/8_final.odb`` and
``build/eco_outputs/palani_bp/8_final.odb``, whose DEF digests match the release runs' inputs.
The SRAM figures rest on the typical-only fakeram models and are estimates.

Power by group
--------------

Sign-off adds ``macro_mw`` of the locked limits to each SRAM's Liberty power, and at the top it
counts each partition at its own run's ``power_mw`` (48.587 mW). In mW:

.. list-table::
   :header-rows: 1

   * - figure of ``report.json``
     - view_engine
     - palani_bp (whole)
   * - ``power_mw``
     - 48.587
     - 237.521
   * - ``clock_power_mw``
     - 2.456
     - 3.001
   * - ``sequential_power_mw``
     - 6.114
     - 5.002
   * - ``combinational_power_mw``
     - 6.389
     - 2.098
   * - ``macro_power_mw``
     - 33.628
     - 227.421
   * - ``internal_power_mw``, ``switching_power_mw``
     - 31.323, 6.610
     - 23.656, 3.710
   * - ``leakage_power_mw``
     - 1.054
     - 0.807

Internal, switching and leakage add up to the instance table alone (38.987 mW in the
partition), without ``macro_mw`` and the partitions.

Power by cell class
-------------------

Classes come from ``power/instances.tsv`` of the same runs. Clock buffers and gates are the
cells reached from ``clk_core`` and ``clk_ring`` through buffers, inverters and clock gates in
the run's netlist. The classes add up to ``power_mw`` within 0.01 mW at both levels.

.. list-table::
   :header-rows: 1

   * - class
     - view_engine: cells, mW
     - palani_bp: cells, mW
   * - SRAMs, Liberty
     - 8, 24.028
     - 6, 18.072
   * - SRAMs, ``macro_mw``
     - 8, 9.600
     - 6, 15.000
   * - partitions
     -
     - 4, 194.349
   * - clock buffers
     - 294, 2.453
     - 896, 2.986
   * - clock gates
     - 8, 0.003
     - 34, 0.015
   * - flops, SDFHx1
     - 4,474, 5.891
     - 6,814, 4.984
   * - flops, SDFHx2 and SDFHx3
     - 97, 0.223
     - 14, 0.018
   * - hold delay cells (HB*)
     - 2,248, 0.111
     - 2,935, 0.141
   * - inverters
     - 7,469, 1.609
     - 3,652, 0.245
   * - data buffers
     - 845, 1.081
     - 4,251, 1.011
   * - other logic
     - 18,405, 3.588
     - 9,918, 0.699

Each SRAM draws 3.00 mW of Liberty power (2.87 mW internal, 0.13 mW leakage). Its clock pin
toggles on every ``clk_core`` cycle in the workload, and the model charges 1.345 pJ an edge
whatever the access. The first look at 3.0 mW per partition SRAM is confirmed, and the top's
SRAMs draw the same.

.. list-table:: own power and what is left for layout, mW
   :header-rows: 1

   * - figure
     - view_engine
     - palani_bp, own
   * - own power (top: 237.521 less 4 x 48.587)
     - 48.587
     - 43.173
   * - SRAMs, Liberty and ``macro_mw``
     - 33.628
     - 33.072
   * - the rest
     - 14.960
     - 10.101
   * - goal of release 1.2
     - 43.7
     - 38.8
   * - cut the goal needs
     - 4.887, 32.7% of the rest
     - 4.373, 43.3% of the rest
   * - flop clock pins at their workload activity
     - 4.339
     - 3.932
   * - clock sink pins charged by the tree (flops, SRAMs, partitions)
     - 1.027
     - 0.920
   * - left for layout
     - 9.594
     - 5.249
   * - cut as a share of what layout can change
     - 51%
     - 83%

A flop's clock pin costs 1.10 fJ a cycle (the least that any SDFH draws per clock edge, which is
a flop whose data never moves), counted at each flop's own clock activity, so gated flops count
little. The tree's charge of the sink pins is half C V squared at each sink pin's activity, with
the pin capacitance of the TT Liberty. Neither changes with the layout, and nor do the SRAMs.
Leakage of every cell but the SRAMs is 0.023 mW in the partition and 0.034 mW at the top.

Clock trees
-----------

Buffers by level below the clock port (tree builder's buffers and the top's hub, partition and
delay buffers):

.. list-table::
   :header-rows: 1

   * - level
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - view_engine
     - 1
     - 1
     - 3
     - 6
     - 7
     - 14
     - 44
     - 210
     - 8
     -
     -
     -
     -
   * - palani_bp
     - 2
     - 7
     - 15
     - 21
     - 13
     - 19
     - 39
     - 73
     - 117
     - 284
     - 82
     - 223
     - 1

The partition has 8 clock gates in ``u_params`` (six of 128 registers, two of 48). The top has 34:
the 16 accumulator entry gates of 129 registers each, ``u_broadcast`` (4 of 128),
``u_interp`` (4 of 76), ``u_fetch`` and ``u_ingress`` (128 each), ``u_ingress.u_tile_gate`` (47),
``u_sequencer`` (48, 13 and 13) and the four of ``u_sync`` (6, 68 on ``clk_core``, 6 and 68 on
``clk_ring``). At the top 577 buffers stand below a gate and draw 0.098 mW in all, because the
gates are mostly closed in the workload. The other 319 draw 2.888 mW. In the partition the 86
buffers below a gate draw nothing measurable.

Insertion is the mean of early and late arrival at the sinks' clock pins, on the extracted
layout with the functional SDC (5% derate), in ps. At the top the trunk from ``clk_core`` to the
output of the hub buffer (``clk_core_hub9304``) is 133.2 at SS and 74.5 at FF. The last columns
give the group's mean below the hub.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - SS min, mean, max
     - FF min, mean, max
     - below hub SS, FF
   * - top, accumulator entry gates (16)
     - 2,064
     - 496.2, 512.3, 544.7
     - 275.0, 288.4, 303.0
     - 379.1, 213.9
   * - top, other gated registers (16 gates)
     - 1,267
     - 496.6 to 513.0 (group means 498.5 to 511.2)
     - 267.0 to 277.8 (group means 268.3 to 276.0)
     - 365.3 to 378.0, 193.8 to 201.5
   * - top, ungated registers
     - 3,225
     - 488.1, 504.0, 540.0
     - 264.3, 273.4, 303.6
     - 370.8, 198.9
   * - top, SRAM clock pins
     - 6
     - 515.1, 522.0, 534.3
     - 274.3, 281.2, 289.7
     - 388.8, 206.7
   * - top, partitions' ``clk_core`` pins
     - 4
     - 202.4, 223.8, 245.1
     - 110.0, 126.0, 141.8
     - 90.6, 51.5
   * - top, ``clk_ring`` registers
     - 272
     - 183.5, 184.8, 186.6
     - 95.3, 96.5, 98.0
     -
   * - partition, gated registers (8 gates)
     - 864
     - 279.4, 284.4, 288.4
     - 150.9, 154.7, 159.4
     -
   * - partition, ungated registers
     - 3,707
     - 275.6, 283.8, 289.0
     - 149.5, 156.4, 159.9
     -
   * - partition, SRAM clock pins
     - 8
     - 278.6, 281.3, 284.8
     - 152.7, 154.9, 157.4
     -

The top's port registers, which 1.2 must keep within 10 ps at SS and FF, by
``scripts/port_clocks.tcl`` on the same layout (latency range, skew, derated spread):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - SS
     - FF
   * - load in
     - 134
     - 495.2 to 506.6, 11.4, 81.6
     - 268.5 to 274.2, 5.7, 42.6
   * - load out
     - 14
     - 497.2 to 502.1, 5.0, 74.2
     - 270.3 to 274.5, 4.2, 40.9
   * - voxel in
     - 145
     - 498.4 to 540.0, 41.6, 113.4
     - 269.5 to 303.6, 34.1, 73.0
   * - voxel out
     - 131
     - 502.0 to 540.0, 38.0, 109.6
     - 274.5 to 303.6, 29.1, 68.2
   * - ring in
     - 190
     - 183.5 to 186.6, 3.1, 29.8
     - 95.3 to 97.8, 2.5, 15.9
   * - ring out
     - 9
     - 184.8 to 185.4, 0.5, 27.0
     - 95.7 to 96.3, 0.6, 13.8

On the extracted 1.1 layout the top's registers stand 365 to 389 ps below the hub at SS (group
means), not the 430 to 454 ps of the tree builder's estimate on 1.0 (run record *Clock tree of
the top*), against the aim of 330 ps.

Hold delay cells
----------------

Cells of hold repair (named ``hold*``), each counted once by the pin at the end of its run, the
scan input first, then a flop's D pin, an SRAM pin, a partition pin, a port and any other pin.
Setup repair also uses HB cells as small buffers, and those are counted apart.

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - SI
     - D
     - SRAM pin
     - inside logic
     - partition pin, port
     - HB cells of setup repair
   * - view_engine
     - 1,916
     - 1,004
     - 544
     - 196
     - 172
     - 0, 0
     - 333
   * - palani_bp
     - 2,197
     - 131
     - 954
     - 411
     - 701
     - 0, 0
     - 749

The runs that end inside logic include 3 at each level that end on a flop's pin other than D or
SI. Every HB cell together draws 0.111 mW in the partition and 0.141 mW at the top, because
scan inputs do not toggle in the functional workload and the cells are the smallest of the kit.

Levers
------

Estimates against what layout can change (9.59 mW in the partition, 5.25 mW at the top's own),
from the figures above. None of them was run.

.. list-table::
   :header-rows: 1

   * - lever
     - view_engine, mW
     - palani_bp own, mW
     - reasoning
   * - clock tree rebuild
     - 0.3 to 0.6
     - 0.5 to 1.0
     - the trees draw 2.456 and 3.001, less the sink pins' 1.027 and 0.920. Power sits in the
       ungated part of the tree, because buffers below gates draw 0.000 and 0.098. Shallower
       subtrees behind the accumulator gates shorten latency but save almost no power. A third
       to a half of the ungated tree's buffers and wire is assumed to go
   * - fewer hold cells
     - up to 0.05
     - up to 0.05
     - every HB cell draws 0.111 and 0.141 in all, and the aims (1,000 and 1,500 hold cells)
       remove about half and a third of them
   * - flop downsizing
     - up to 0.1
     - up to 0.01
     - 97 and 14 flops above x1 draw about 1.0 uW each more than an SDFHx1. The clock pin
       energy is the same at every size (1.10 fJ a cycle)
   * - logic downsizing
     - 0.2 to 0.4
     - up to 0.1
     - other logic draws 3.588 and 0.699, most of it already at the smallest size that the
       kit update leaves (xp5, x1). A tenth of its internal power and pin load is assumed
   * - Vt swaps to RVT
     - 0.15 to 0.35
     - up to 0.11
     - the internal power of LVT and SLVT cells (1.096 and 0.259) falls to 0.751 and 0.148 at
       RVT energy by the Liberty tables, if every cell could move. Leakage is 0.023 and 0.034
       in all, so it gains nothing
   * - inverter and buffer removal
     - 0.2 to 0.4
     - 0.2 to 0.3
     - data buffers draw 1.081 and 1.011 and inverters 1.609 and 0.245, but a removed cell
       saves only its internal power (0.461 and 0.251 together) and its input pin, while the
       net it drives still switches
   * - all levers
     - 0.9 to 1.9
     - 0.7 to 1.6
     - against cuts of 4.887 and 4.373

Neither goal can be reached by layout alone. The partition would need about half of all the
power that layout can change, and the top about five sixths. What no layout changes is the
SRAMs' Liberty power (24.0 and 18.1 mW, clock-edge energy on every cycle) and ``macro_mw``
(9.6 and 15.0 mW), the flops' clock pins (4.3 and 3.9 mW) and the tree's charge of the sink
pins (1.0 and 0.9 mW). Stopping the clock of an idle SRAM, or of more registers, would act on
those, but it changes the frozen RTL, which release 1.2 keeps. The goals, or the scope of the
release, have to be settled before the layout work is sized against them.

Commands
--------

The scripts are at commit 9299611 (``scripts/power_breakdown.py``) and bbce85c
(``scripts/clock_insertion.tcl``, ``scripts/hold_classes.tcl``, ``flow/measure.mk``), and
every figure was made at 9299611. The outputs are in ``build/measure/A``. ``RUN`` is the folder
of the release runs, ``/var/cache/palani_bp/release_build/signoff``, ``LIB`` is
``build/kit/asap7_update/lib/NLDM``, and ``TT`` lists the 12 TT files of the AO, INVBUF, OA and
SIMPLE groups at each Vt with ``$LIB/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``.

::

  python3 scripts/power_breakdown.py --run $RUN/view_engine_eco --limits signoff/view_engine.limits.toml \
    --clock clk_core --goal 43.7 --liberty $TT $LIB/fakeram7_256x32.lib
  python3 scripts/power_breakdown.py --run $RUN/palani_bp_outputs_eco --limits signoff/palani_bp.limits.toml \
    --partition view_engine=$RUN/view_engine_eco --goal 38.8 \
    --liberty $TT $LIB/fakeram_256x64.lib $LIB/fakeram_256x128.lib build/eco/view_engine/views/view_engine_tt.lib
  make DESIGN=view_engine ECO=1 PLATFORM_DIR=$PWD/build/kit/asap7_update BUILD=build/eco/view_engine \
    clock-insertion CLOCK_CORNER=ss     # and ff
  make DESIGN=palani_bp OUTPUTS_ECO=1 PLATFORM_DIR=$PWD/build/kit/asap7_update BUILD=build/eco_outputs/palani_bp \
    ENGINE_VIEWS=build/eco/view_engine/views MACRO_GDS=build/eco/view_engine/8_final.gds \
    clock-insertion CLOCK_CORNER=ss     # and ff
  make DESIGN=palani_bp OUTPUTS_ECO=1 ... eco-outputs-script SCRIPT=scripts/port_clocks.tcl
  HOLD_CELLS_DB=build/eco/view_engine/8_final.odb   (layout tool) scripts/hold_classes.tcl
  HOLD_CELLS_DB=build/eco_outputs/palani_bp/8_final.odb   (layout tool) scripts/hold_classes.tcl

At 9299611 the ``Makefile`` did not yet include ``flow/measure.mk``, so the two clock runs gave
it with ``-f Makefile -f flow/measure.mk``. Each clock run takes about 3 s with 4 threads, the
power breakdown 15 s.

For release 1.2 the same commands take the 1.2 sign-off runs (``view_engine_lp`` and
``palani_bp_lp``, the top with ``--partition view_engine=`` the 1.2 partition's run) and the
1.2 builds (``make DESIGN=X lp-clock-insertion CLOCK_CORNER=ss``, and ``HOLD_CELLS_DB`` on
``build/lp/X/8_final.odb``).

Each script stops with an error rather than print a partial table. The power breakdown given
the top's limits on the partition's run fails with ``the instances with macro_mw and partitions
add to 38.987 mW, not 48.587``, and the clock run on a stage that the build lacks
(``REPORT_STAGE=6_cts``) and the hold classes on a missing database fail at the read.

Not measured
------------

* Power at any corner but TT, and power in shift mode.
* The levers themselves: no layout was changed, so every saving above is an estimate from
  the 1.1 figures, not a run.
* The split of a clock buffer's switching power between its wire and the next buffer's input.
* Insertion in shift mode, and the early and late arrivals apart (only their mean is given).
* The partition's registers as the top sees them (the partition pin's arrival plus its own
  insertion), which only flat timing gives.
