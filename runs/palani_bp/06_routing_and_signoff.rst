Clock tree, routing and the first sign-off runs of the top
==========================================================

The placed top of *Top on the partition's own views* was taken through the
clock tree, routing, fill and GDS on the partition's routed views, written one
corner a session. The flow repairs against SS, ss_cap and FF with 15 ps of
setup margin and 8 ps of hold margin, as at the partition.

Stages
------

=========================  ==========  ===========  =========  =========  ========  ==========  =====
stage                      WNS SS      WNS ss_cap   TNS SS     hold FF    cells     cell area   SLVT
=========================  ==========  ===========  =========  =========  ========  ==========  =====
placement (ideal clocks)   +15.2 ps    +6.7 ps      0          n/a        26,102    4,176.1     6.2%
clock tree and repair      -22.7 ps    -27.1 ps     -37.7 ps   +8.2 ps    28,935    4,428.8     8.0%
routed, extracted          +24.9 ps    +28.0 ps     0          +6.5 ps    36,274    4,962.1     9.9%
=========================  ==========  ===========  =========  =========  ========  ==========  =====

The clock tree of ``clk_core`` reaches the top's registers 555 to 579 ps after
the port, balanced against the partitions' own insertion delay from their
views::

  [INFO CTS-0901]  Latency 555.1 - 578.8 ps, skew 23.7 ps, largest slew at a register 49.6 ps, wire 40684 um
  [INFO CTS-0901]  Latency 226.2 - 229.1 ps, skew 2.9 ps, largest slew at a register 45.8 ps, wire 732 um

Global routing ended with no overflow. Repair at global route inserted 2,765
buffers for setup and 4,620 for hold on 248 endpoints, whose worst hold slack
was -21.2 ps (``u_sum.value_q[2][31]``), and the last endpoint repaired was a
scan input (``u_accum.g_entry[7].entry[106]``). Over the tree and routing
stages the top holds 7,306 delay cells (HB1 to HB4). Counted from the final
netlist, they feed 2,584 scan inputs (SI), 327 data inputs (D) and about 400
other pins, so most of them pad the shift path from one chain flop to the
next. The chains are stitched by location before the tree, and the tree's
registers lie up to 107 ps apart by the timer (CTS-0928), so neighbours on a
chain often sit on branches of different latency. Stitching the chains again
after the tree, by clock branch, is the next step to cut them.
Detailed routing closed with 0 violations.

Flat timing
-----------

``make DESIGN=palani_bp flat-timing`` links each ``u_engine_N`` to the
partition's final netlist and reads its parasitics with ``read_spef -path``.
With LEF read, the netlist was linked flat and ``read_spef -path`` found no
partition (STA-0276), so the script reads Liberty alone::

  flat func  ss setup WNS     21.0 ps  TNS        0.0 ps
  flat func  ff hold  WNS      6.5 ps  TNS        0.0 ps
  flat shift ss setup WNS    748.2 ps  TNS        0.0 ps
  flat shift ff hold  WNS      6.5 ps  TNS        0.0 ps

The script stops with an error on a negative slack. Its planted fault
(``flat_timing_heavy_wires`` in ``signoff/palani_bp.toml``, the partition's
parasitics read in nF instead of pF) made it fail as it should in the third
whole run below.

First whole sign-off run
------------------------

The first whole run of ``signoff/palani_bp.toml`` (commit 41ad5a2 with the
top flow of that day) passed lock, design, bench, coverage, mutants, size,
equiv, rtl, structure, grid, placement, macros, power, electrical, parasitics,
slack, corners, clocks, sdc, constrained and exceptions, and failed four
checks:

=============  ==================================================  ====================================
check          cause                                               fix
=============  ==================================================  ====================================
crossings      the shift-mode reset entry matched no crossing      entry removed
gatesim        the partition's spacing assertion fired at time 0   assertion starts at the first reset
               from random start states
lvs, drc       the GDS merge placed the mirrored south partitions  merge moves them to the DEF places
               one partition height too low
ir             5.27% on VDD, 4.78% on VSS at the partitions'       open, see below
               centres
=============  ==================================================  ====================================

Second and third whole runs
---------------------------

The second run (with the GDS merge and crossing fixes) passed crossings, lvs
and drc, and gate-level runs of the synthesized netlist, but two of the
three random starts of the final netlist still stopped at 2 ns on the
partition's spacing assertion: the registered reset had powered up low while
the pin was high. The assertion now starts at an edge that sees the reset at
both (commit 9867681, RTL frozen there), and the partition's own whole run
passed again on that RTL.

The third run, on commit 9867681, passed 29 checks with ir alone open::

  OPEN  ir           0 of 2 items passed, 2554 s
          fail drop/VDD: 5.2723 % (at most 2), 36.9 mV at u_engine_1 (328.215, 219.376)
          fail drop/VSS: 4.7813 % (at most 2), 33.5 mV at u_engine_1 (328.023, 219.368)
  PASS  faults       3 of 3 items passed, 184 s
  SIGNOFF OPEN palani_bp (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

Setup slack is +67.2 ps and hold slack +5.6 ps over every mode and corner,
and the 126,242 cells of both levels route with no violation. The planted
faults of the four-state run, the scan shift and flat timing each failed
their check, as they should.

Static drop
-----------

Each partition draws 47.6 mW from the top's grid. In ``ir/VDD.current.csv``
of the third run the largest currents near ``u_engine_1`` run along the M8
straps towards the M9 strap at x = 312.5 um (12.9 mA in one M8 segment at
(313.1, 219.2) um), so the M8 straps at 12.5 um and the M9 straps at 50 um a
rail, each 1.6 um wide, carry the partitions' current too far. The mesh was
sized on the flow's own estimate, 1.24% on VDD and 1.85% on VSS, which sets
M8 and M9 with set_layer_rc where sign-off takes the kit's values. The rules allow straps of at most 2.0 um on M8 and M9, so the fix is
more straps, not wider ones. An earlier version of the pending row blamed the
analysis for drawing each partition's current at one node. The current file
shows it spread over the partition's straps and the top's M5 to M8, so the
row now names the mesh. A later reading of the same file (see the record on
the static drop) found that the analysis sinks the current of each partition
strap at the strap's middle, one row of nodes across the partition.

Attempts on the mesh
~~~~~~~~~~~~~~~~~~~~

Each attempt was laid out from the same placement scripts with only the top's
strap pitches changed, and judged with ``signoff run --only power,ir``. None
was adopted, because none met the limit and no whole run was repeated on it.

=====================================================  =========  =========  ==============
mesh                                                   VDD        VSS        routed WNS SS
=====================================================  =========  =========  ==============
committed: M6 5.4, M7 10.8, M8 12.5, M9 50 um a pair   5.27%      4.78%      +24.9 ps
1: M8 6.25 and M9 10 um a pair                          3.95%      3.36%      +2.8 ps
2: as 1, with M6 2.7 and M7 5.4 um a pair               2.53%      2.06%      +3.4 ps
=====================================================  =========  =========  ==============

Doubling M8 and putting an M9 strap pair every 10 um took a quarter off the
drop. The M9 pitch of 10 um keeps a strap of each rail under the centre of
every bump pad, so the feed points stay as they are. Halving the M6 and M7
pitches as well brought the drop to 2.53% on VDD, still over the limit, with
routed setup slack of +3.4 ps at SS in the flow's own report. The rest of
sign-off was not run on either attempt.
