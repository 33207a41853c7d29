Clock tree of the top
=====================

``clk_core`` enters at the south edge and is carried to the hub buffer
(``clk_core_hub``, at 165.1, 145.8 um), west of the mouth of the horizontal
channel between the partitions. The tree builder grows the top's register tree
from the hub. Each partition's clock pin hangs on the hub net through a
repeater beside the hub (``engine_clock_root``), up to ten delay buffers
(``engine_clock_delay``) and a driver in the channel beside the pin
(``engine_clock``). The delay buffers are added until the partition's
registers, at the pin's arrival plus the 227 ps of the view's own insertion,
stand 40 ps before the mean arrival of the top's registers at SS.

Everything below was read on the layout of *Scan chains of the top stitched
again after the clock tree* (commit bf96ba0), and the port figures also on the
layout before it (flow at 41d3289).

Insertion delay
---------------

The tree builder reports 6,556 sinks on ``clk_core``, 880 buffers, a path
depth of 10 to 13 cells and a latency of 555.1 to 578.8 ps at its estimate,
60% of the 937.5 ps period. Extracted, the late clock path at SS to a register
behind an accumulator entry's clock gate reads::

     1    9.9   48.8   18.0   18.0 ^ clk_core (in)
     1   16.2   27.3   48.6   66.6 ^ clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_R)
     5   19.1   29.2   58.9  125.5 ^ clk_core_hub8912/Y (BUFx16f_ASAP7_75t_R)
     4   35.3   47.8   49.5  175.0 ^ clkbuf_0_clk_core_hub8734/Y (BUFx16f_ASAP7_75t_R)
     8   13.3   25.6   59.7  234.8 ^ clkbuf_leaf_2_clk_core_hub8734/Y (BUFx12f_ASAP7_75t_R)
     1    2.1   18.1   44.4  279.2 ^ clkbuf_leaf_7_clk_core_hub8734/Y (BUFx4_ASAP7_75t_R)
     1    2.4   40.4   35.9  315.0 ^ u_accum.g_entry[5].u_entry_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     3   20.5   31.6   43.1  358.1 ^ clkbuf_0__07484_/Y (BUFx16f_ASAP7_75t_R)
     1   11.4   23.4   37.8  395.9 ^ clkbuf_2_1_0__07484_/Y (BUFx12f_ASAP7_75t_R)
     2   15.0   45.4   51.8  447.8 ^ clkbuf_3_1_0__07484_/Y (BUFx6f_ASAP7_75t_R)
     3   15.6   28.8   47.6  495.4 ^ clkbuf_4_3__f__07484_/Y (BUFx12f_ASAP7_75t_R)
     6    4.7   27.7   53.4  548.8 ^ clkbuf_leaf_11__07484_/Y (BUFx4_ASAP7_75t_R)

The latency falls into three parts:

========================================  ========  ==========================================
part                                      SS late   cells
========================================  ========  ==========================================
port to the hub (trunk)                   125 ps    one BUFx16f on the port net, the hub
hub to the clock gates                    190 ps    three buffers and the gate
behind a gate                             234 ps    five buffers of fanout 1 to 6
========================================  ========  ==========================================

The design holds 34 clock gates. Each of the 16 accumulator entry gates drives
129 registers through 26 to 38 buffers, where a tree of 129 sinks at fanouts
near 11 needs about 15. The builder warns that the gates are reached 326.7 ps
before the last register (``CTS-0927``), and the ungated registers are
balanced to the gated ones, so the depth behind the gates sets the latency of
every register of the top.

The trunk is common to every register and partition of ``clk_core``, so on
paths between registers the common-path credit removes its derate. The 5%
derates act on the 424 ps from the hub down, and the timer places the top's
registers up to 106.9 ps apart with them (``CTS-0928``), against 23.7 ps of
skew without.

The partitions' clock pins see, at SS early:late, 194.8:224.4 ps
(``u_engine_0`` and ``u_engine_2``, one delay buffer each) and 207.5:238.1 and
203.7:233.8 ps (``u_engine_1`` and ``u_engine_3``, none). At the tree's
estimate the pins of ``u_engine_1`` and ``u_engine_3`` already stood 26 and
27 ps after their target without any delay buffer::

  u_engine_0: clock pin at 238.2 ps against 235.2 ps, 1 delay buffers
  u_engine_1: clock pin at 261.5 ps against 235.2 ps, 0 delay buffers

Port registers
--------------

``scripts/port_clocks.tcl`` follows each stream and ring port through logic to
its registers and prints their clock arrival on the extracted layout. It was
run in the layout tool with the variables that the Makefile exports, as the
report step runs, and reads the SPEF that the report step wrote. Latency
is the mean of the early and late arrival, skew is the spread of latency, and
the derated spread runs from the earliest early to the latest late arrival.
Figures in ps:

==========  =========  ====  ===============  ====  =======  ===============  ====  =======
group       clock      regs  SS latency       skew  derated  FF latency       skew  derated
==========  =========  ====  ===============  ====  =======  ===============  ====  =======
load in     clk_core   134   479.3 to 491.7   12.3  82.4     266.7 to 277.9   11.3  49.3
load out    clk_core   14    485.8 to 488.0   2.2   73.0     266.0 to 273.4   7.3   45.0
voxel in    clk_core   145   483.6 to 508.1   24.5  96.0     270.6 to 281.9   11.3  49.8
voxel out   clk_core   131   488.0 to 508.1   20.1  92.0     273.4 to 281.9   8.6   47.2
ring in     clk_ring   190   204.1 to 207.7   3.7   33.0     107.5 to 110.7   3.2   18.3
ring out    clk_ring   9     204.9 to 206.2   1.2   30.1     108.2 to 109.3   1.2   16.0
==========  =========  ====  ===============  ====  =======  ===============  ====  =======

On the layout before the restitch the same groups read 487.5 to 499.2 ps
(load in) and 491.8 to 514.9 ps (voxel in) at SS, with skews of 11.7 and
23.1 ps and derated spreads of 83.0 and 95.5 ps. The stream ports are timed
from the mean arrival of the top's registers, so the absolute latency does not
enter their budgets, but the derated spread does. About 50 ps of it is the 5%
derate on some 490 ps of latency.

What was tried
--------------

Two settings of the tree builder were run to the end of the clock tree stage
(not routed) on the same placement, with the tree builder's own figures:

======================================  ==================  ===========  ====================
tree                                    latency             path depth   CTS-0928 spread
======================================  ==================  ===========  ====================
as built (slew 50 ps, up to 64 a leaf)  555.1 to 578.8 ps   10 to 13     106.9 ps
at most 32 sinks a leaf, 50 um across   606.5 to 636.0 ps   11 to 14     115.9 ps
slew 80 ps at the registers             540.2 to 568.8 ps   10 to 12     108.8 ps
======================================  ==================  ===========  ====================

Smaller leaves made the tree deeper. A slower edge at the registers saved
15 ps and took 140 leaf buffers out, but the largest register slew rose to
73.3 ps. A third run asked the builder to copy the clock gates, and it made no
copy, so its tree was the same as built.

Conclusion
----------

A shorter trunk from the port to the hub would lower every latency by what it
saves of its 125 ps, but it would not lower the exposure
to variation on paths between registers, which the common-path credit already
removes there. It would narrow the derated spread at the port registers by
about a tenth of the saving. The larger lever is the depth behind
the accumulator gates, 234 ps with fanouts of 1 to 3 on the inner levels.
Building those 16 subtrees shallower (for example with the gate nearer its
129 registers, or with the gate's own clock taken from a later branch) would
lower the whole top, and the partitions would then need a shorter trunk of
their own, since ``u_engine_1`` and ``u_engine_3`` already stand after their
target with no delay buffer. Neither change was made or run through routing,
so no slack or port figure rests on them.

Not run: a routed layout with either tree setting, the sign-off clock and
port checks on any of them, and the hold and setup effect of a shallower tree
on the partitions' scan outputs.
