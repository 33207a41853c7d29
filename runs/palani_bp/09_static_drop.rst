Static drop of the top
======================

The first closure's whole sign-off run read 5.27% of static drop on VDD and
4.78% on VSS at the top, against its share of 2.0% a rail. Two denser meshes
(see *Clock tree, routing and the first sign-off runs of the top*) read 3.95%
and 2.53% on VDD. This record finds where the drop is spent and designs the
grid from that.

Method
------

``make drop-study`` (``scripts/drop_study.tcl``) analyses one rail of a
routed top in OpenROAD, whose solver sign-off uses. It feeds the grid at the
bumps alone (each rail's bumps 50 um apart, VDD from (12.5, 12.5) um and VSS
25 um east, each on the M9 strap under its 16 um pad at points 2 um apart),
with the kit's sheet and cut resistances, the partitions at 48 mW and the
SRAMs at their specified power. It can rebuild the grid from another mesh
file, read another partition abstract, or take chosen layers as ideal
(1e-5 ohm). An element's share of the drop is the drop with every layer real
less the drop with that element ideal. The shares overlap, since an ideal
layer also takes current off its neighbours, so they do not add up to the
total. All studies below were run on the first closure's routed top (flow
at 41d3289), on VDD unless the table says VSS.

The study and sign-off agree on VSS within 0.05 points and read VDD about
1.3 times lower on every mesh:

=====================================  ==============  ==============
mesh                                   study VDD, VSS  sign-off VDD, VSS
=====================================  ==============  ==============
first closure                          3.88%, 4.83%    5.27%, 4.78%
attempt 1 (M8 6.25 um, M9 10 um)       3.09%, 3.40%    3.95%, 3.36%
attempt 2 (as 1, M6 2.7, M7 5.4 um)    1.88%, 2.10%    2.53%, 2.06%
=====================================  ==============  ==============

The cause of the VDD factor was not found: the two runs share the layout,
the layer values, the feed points and the partitions' powers, and the
currents that sign-off wrote show the same network, with 15 to 45% more
current near the VDD bumps. Designs below are judged with the factor.

Where the drop is spent
-----------------------

The current file of sign-off's run (``ir/VDD.current.csv``) shows how the
analysis loads a partition. Each of the partition's M5 supply pins (36 straps
a rail, 0.12 um wide and the partition's full height) gets one node at its
middle, and the partition's current is sunk there, on a single row across
the partition at y = 219.375 um (north row) and 72.223 um (south row). At
``u_engine_1`` each strap's node drew about 2 mA, 1.3 mA from the M6 crossing
1.8 um below and 0.75 mA from the one 3.6 um above, through M5 at 3.9 ohm/um.
The whole of each partition's 68 mA therefore reaches one row, through the
partition's own thin straps.

Shares of the first closure's drop (study, ideal element, % of the rail):

=======  ========  ========  ========  ========
element  VDD       share     VSS       share
=======  ========  ========  ========  ========
none     3.88                4.83
M9       3.68      0.20      4.08      0.75
V8       3.80      0.08      4.72      0.11
M8       2.46      1.42      2.97      1.86
V7       3.76      0.12      4.71      0.12
M7       2.55      1.33      2.87      1.96
V6       3.78      0.10      4.75      0.08
M6       2.32      1.56      2.73      2.10
V5       3.81      0.07      4.78      0.05
M5 pins  0.69      3.19      1.17      3.66
=======  ========  ========  ========  ========

The partition's M5 straps carry the largest share, then the top's M6, M7 and
M8, which spread the current towards the middle row. The cuts carry little.
With the partition's abstract written with each strap cut into 25 pieces, so
that the analysis draws the current along the strap as the partition does,
the same layout read 1.12%. Most of the drop is therefore the path to the
middle row, and the levers are the partition's straps and the top's layers
that spread across them.

Design
------

Each step was judged in the study on VDD:

=========================================================  ======
change (from the first closure)                            VDD
=========================================================  ======
M6 at 5.45 um, a strap on each partition's middle row      3.52%
attempt 2 (M6 2.7, M7 5.4, M8 6.25, M9 10 um)              1.88%
attempt 2 with M8 and M9 2.0 um wide                       1.72%
as above, partition straps 0.312 um wide                   1.14%
as above, partition straps 0.408 um wide                   1.04%
as above with 0.312 um straps, M7 back to 10.8 um          1.48%
as above with 0.312 um straps, M6 back to 5.4 um           1.40%
M8, M9 2.0 um and 0.312 um straps, M6 5.4, M7 10.8 um      1.78%
=========================================================  ======

The adopted grid (commit a979821) has the partition's straps at 0.312 um
(``STRAP_WIDTH`` in ``flow/view_engine.mk``) and the top's mesh of M6 every
2.7 um, M7 every 5.4 um, M8 every 6.25 um and M9 every 10 um, M8 and M9 at
2.0 um, the widest the kit allows. The study reads 1.14% on VDD and 1.18% on
VSS, which the factor above puts near 1.55% and 1.2% at sign-off. The wider
straps cost the partition 7 ps of setup at SS in its flow report and no
routing violation.

Shares of the adopted grid's VDD drop (study):

=======  ========  ========
element  VDD       share
=======  ========  ========
none     1.14
M9       0.76      0.38
V8       1.08      0.06
M8       0.66      0.48
V7       1.09      0.05
M7       0.67      0.47
V6       1.11      0.03
M6       0.62      0.52
M5 pins  0.34      0.80
=======  ========  ========

V5 was not run for the adopted grid.

The 2.7 um M6 and 5.4 um M7 take 21% and 20% of those layers' tracks over the
whole top, where the broadcast and return buses route. A grid that is dense
only over the partitions was not tried.

Kit update
----------

The update raises wire capacitance, not resistance, so the grid keeps its
resistance and the drop rises with the power alone. Wire capacitance is less
than half of the switched capacitance, so the 10% rise on M1 to M5 adds at
most 5% to the dynamic power, about 0.08 points of drop on the adopted grid.
The aim of 1.85% leaves that room.

Results
-------

The clean ``make signoff`` at commit 0a73149 (build folder empty, eight threads) built the
adopted grid from RTL and gave, in the top's whole sign-off run::

  VDD.log: Worstcase IR drop: 1.13e-02 V   Percentage drop  : 1.61 %
  VSS.log: Worstcase IR drop: 8.15e-03 V   Percentage drop  : 1.16 %
  FAIL  ir           2 of 4 items passed, 1447 s
          fail pending/drop/VDD: nothing fails under the pending row palani_bp:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row palani_bp:ir:drop/VSS: remove the row

The rows went from ``signoff/pending`` (commit b0c91a3). Both rails are within the top's 2.0%
and within the aim of 1.85%, which leaves 0.24 points on VDD for the kit update's power rise.
The partition's own run read 0.33% on VDD and 0.24% on VSS against its 0.5%. The study's
prediction (1.55% and 1.2%) was 0.06 points low on VDD and 0.04 points high on VSS.

The flow's own estimate at the final stage (``make report``) reads 0.67% on VDD and 0.70% on
VSS with the same bumps. The layout tool's solver reads about a third of OpenROAD's on the same
layout (see the tools' notes, section "Static drop"), so that figure serves only as a trend.

The second clean run, at f9ffd63 after the via fix of *Supply vias beside the SRAMs' signal
pins*, is recorded in ``runs/README.rst``.
