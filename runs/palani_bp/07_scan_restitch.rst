Scan chains of the top stitched again after the clock tree
==========================================================

The routed top of *Clock tree, routing and the first sign-off runs of the
top* (flow at 41d3289) held 7,306 hold delay cells, 20% of its 36,274 cells.
Hold repair names each of them ``hold<N>`` (HB1 to HB4, and a few BUFx2).
``scripts/hold_cells.tcl`` follows each run of them to the pin it ends on and
counts the cells by that pin's kind. The top's stage report now prints the
count from the clock tree on. Setup and electrical repair also take HB1 as a
small buffer (1,894 of them at the top, mostly ``rebuffer<N>``), so the masters
alone overstate the count.

Cause
-----

The top's own chains 0 to 4 are stitched by location after global placement,
before the tree exists. In the routed layout 4,280 of the top's links joined
flops on different clock leaves, and 2,585 of them carried 5,862 delay cells.
The 2,543 links between flops on one leaf carried none. Clock paths that part
high in the tree lose their common-path credit, and the 5% derates of the
functional constraints then cost hold on every such link at FF, besides the
difference in latency.

Fix
---

``flow/palani_bp/cts.tcl`` stitches the top's five chains again after the
tree, the SRAM and partition clock pins and the partition clock offset are in
place, and before timing repair. Each chain is traced from its ``scan_in``
port through buffers and keeps its flops, its first and last flop and so its
ports. The flops between are put in the order of the clock tree: every flop
of a leaf together, the leaves under one buffer together, and so on up to the
root. Within a buffer the next leaf or branch is the one that comes nearest
the flop last placed, which keeps the jumps short. Only the SI pins move.
Eighteen buffers that fed a scan input alone were left without load and are
removed. Hold is then repaired as before, with 8 ps of margin.

Two versions of the order were run before this one and not kept:

- Leaves in the order of the placement's path (north through the west half of
  the chain, south through the east): 2,349 cells, 836 on scan inputs, because
  two leaves side by side often part near the root.
- The tree's order with the branches of a buffer in the order of the
  placement's path: 1,320 cells, 17 on scan inputs. Its long links left 117
  slew violations and 129 long wires at the tree's repair and two slew
  violations at global route, so the route step's full electrical repair ran,
  inserted 11,116 buffers and took setup at SS down to +9.3 ps.

Results
-------

Both levels, counted with ``scripts/hold_cells.tcl`` on ``8_final.odb``. The
partition was not rebuilt, so its count stands before and after:

=================================  =====  =====  =====  =====  ===================
layout                             cells  SI     D      other  pins (SI, D, other)
=================================  =====  =====  =====  =====  ===================
palani_bp before (41d3289)         7,306  5,872  725    709    2,587, 328, 579
palani_bp after (bf96ba0)          1,654  131    769    754    71, 328, 571
view_engine (views the top reads)  1,916  984    546    386    767, 236, 309
=================================  =====  =====  =====  =====  ===================

Flow reports of the routed and extracted top (``make report STAGE=8_final``),
before on the layout of 41d3289, after on that layout's placement taken
through the tree, routing and fill at bf96ba0:

==================  ==========  ==========
figure              before      after
==================  ==========  ==========
setup SS            +24.9 ps    +18.8 ps
setup ss_cap        +28.0 ps    +20.7 ps
hold FF             +6.5 ps     +11.3 ps
shift setup SS      +748.2 ps   +750.1 ps
cells               36,274      30,541
cell area           4,962.1     4,576.7
SLVT                9.9%        11.9%
hold cells          7,306       1,654
scan_en buffers     470         517
==================  ==========  ==========

The repair at global route inserted 1,129 hold buffers against 4,620 before,
and detailed routing closed with 0 violations. The tree itself is unchanged
(``CTS-0901`` latency 555.1 to 578.8 ps). The worst setup path at SS is the
same before and after, the port ``scan_out[11]`` behind ``u_engine_1``, whose
wires the restitch does not touch. Its required time fell by 2.3 ps and its
arrival rose by 3.8 ps, which was not traced further::

  scan_out[11] (output)                 922.10  897.24   24.86 (MET)    before
  scan_out[11] (output)                 919.79  901.01   18.78 (MET)    after

The chains keep their lengths. Link lengths are the sums and the largest of
the Manhattan distances from flop to flop, as ``cts.tcl`` prints them, after
the restitch and as placement left them:

=====  ========  =====  ============  ==========  ===========  ============  ===========
chain  clock     flops  clock leaves  links (um)  placed (um)  longest (um)  placed (um)
=====  ========  =====  ============  ==========  ===========  ============  ===========
0      clk_core  1,639  79            4,333       6,307        133.7         54.8
1      clk_core  1,639  131           5,454       6,292        68.7          39.4
2      clk_core  1,639  188           13,353      6,616        297.0         171.2
3      clk_core  1,639  227           14,049      6,807        285.7         105.8
4      clk_ring  272    20            759         1,171        43.3          24.5
=====  ========  =====  ============  ==========  ===========  ============  ===========

Chains 2 and 3 lie under the east end of the strip, where the tree's branches
overlap, and their links doubled in length. Routing took them without
overflow or violations.

Checks
------

The following were run on the layout of bf96ba0:

- ``signoff run --only slack`` on a copy of ``signoff/palani_bp.toml`` whose
  files point at the new layout (extracted, both modes, SS, FF and TT): PASS,
  36 of 36 items, setup +59.4 ps and hold +10.5 ps, against +67.2 ps and
  +5.6 ps in the whole sign-off run of the layout before::

    PASS  slack        36 of 36 items passed, 673 s
    figures: period_ns=0.9375 setup_slack_ns=0.059407 hold_slack_ns=0.010493

- ``make DESIGN=palani_bp scan-shift`` on the routed netlist: SCAN SHIFT PASS,
  21 chains, 25,112 flops, the top's chains 1,639, 1,639, 1,639, 1,639 and 272
  long.
- ``make DESIGN=palani_bp equivalence`` (placed netlist, ``scan_en`` held at
  0): EQUIVALENT. The stage reads ``5_place.v``, which holds the chains of
  placement and not the final ones. That does not weaken the proof, because
  with ``scan_en`` at 0 no SI pin reaches a register and the scan outputs are
  taken off both sides. The same job on the routed netlist
  (``EQUIVALENCE_STAGE=8_final``) was also EQUIVALENT.

Not checked: the floorplan and scan check (``make check``) reads the placed
DEF, so it still sees the placement's chains. The partition was not rebuilt,
and its 984 hold cells on scan inputs remain. No whole sign-off run was made,
so the raised-capacitance corner rests on the flow report alone.
The remaining 1,523 hold cells at the top end on data inputs and logic pins of
functional paths, which the stitch cannot reach, so the aim of fewer than
1,500 hold cells at the top is missed by 154.
