Supply vias beside the SRAMs' signal pins
=========================================

The clean ``make signoff`` at commit 0a73149 (build folder empty, eight threads) gave SIGNOFF
PASS for the partition and stopped at the top's whole run on one rule::

  FAIL  drc          3 of 4 items passed, 1179 s
          fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (211.19, 7.33)
          in palani_bp, (211.16, 7.33) in palani_bp, (320.39, 7.33) in palani_bp and 1 more;
          stock blocks have none

Diagnosis
---------

The four markers pair up 109.224 um apart, the pitch of the partition array, at the same
point of ``u_engine_2`` and ``u_engine_3`` (the south row, placed FS at y = 4.590 um). In the
partition's own coordinates the point is (40.03, 132.53) um. The merged GDS holds there, both
inside the partition's cell:

- the router's M4 wire of ``net4622`` into pin ``we_in`` of
  ``u_window.g_buffer[1].g_row[0].g_pair[1].u_bank.u_ram``, from x = 39.885 to 40.020 um;
- a VIA45 of the VDD grid at x = 40.069 um, whose M4 pad runs from 40.046 um.

The gap is 26 nm against the rule's 40 nm. The fakeram7_256x32 abstract puts each signal pin
on the left edge (x = 0 to 0.024 um) on the same track as an M4 supply bar that starts at
x = 0.048 um, 24 nm further. A partition strap (0.312 um since a979821) crossed that bar's end,
and the grid put its via on the bar's first 46 nm. The router is not given the deck's line-end
rule, so its own check read the layout clean. The partition's own whole run did not report the
marker either, nor did the top's run in the two copies of the north row, which hold the same
geometry; the rule was broken in all four copies and in the partition.

Fix
---

``flow/common/pin_vias.tcl``, sourced by both levels' power grid after the grid is built,
removes every supply via whose M4 pad lies within 40 nm in x of a macro's M4 signal pin on an
overlapping track. It removed 10 vias in the partition (of some 18,000 VIA45 cuts of the grid)
and none at the top, whose SRAMs are placed so that no strap crosses a bar's end. Each bar
keeps the vias of every other strap that crosses it. Placement, routing and the flow's slack
were unchanged (SS +64.9 ps, FF hold +10.2 ps), and the wire into ``we_in`` is now alone on its
track.

A trial of the top's ECO after the fix showed that a make of the partition called from the top's settings,
as ``make DESIGN=palani_bp eco`` does, inherited the top's exported lists of macro timing
views (``MACRO_LIBS_SS`` and the others) and the top's ``MACRO_GDS``. The partition's report
then found no fakeram7_256x32. ``flow/view_engine.mk`` now names both itself.
