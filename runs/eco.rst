Kit update ECO
==============

The kit update bans every xp33 cell and the AOI333 and OAI333 families in all threshold
voltages, and raises wire capacitance by 10% on M1 to M5 and by 6% on M6 and M7, in the layer
RC and in the extraction rules. ``make kit`` writes the updated copy of the platform to
``build/kit/asap7_update``. The ECO is a stage of its own on each level's frozen routed
database, which make still rebuilds from the frozen RTL and scripts:

.. code-block:: sh

   make DESIGN=view_engine eco
   make DESIGN=palani_bp eco      # runs the partition's ECO first

Each level's results go to ``build/eco/DESIGN`` (database, DEF, netlist, GDS, flow reports at
the updated corners, the partition's LEF and timing views, and ``reports/eco.check.txt`` from
``scripts/check_eco.py``). The stage runs a second make with the updated copy as
``PLATFORM_DIR``, so every Liberty, LEF, RC and GDS list of the level comes from the copy. The
top reads the partition's ECO'd views and GDS. No RTL or test change was needed, so ``eco/``
holds no patch.

Sign-off uses ``signoff/view_engine_eco.toml`` and ``signoff/palani_bp_eco.toml``. Both
include the locked limits of the level, read the updated Liberty and extraction rules under
``[[corner]]`` and hold a ``[frozen]`` table against the frozen database.

On the closed databases
-----------------------

The ECO ran on the databases of the closure (partition straps of 0.312 um, the top's new
mesh and restitched chains), as ``make signoff`` builds them from an empty build folder. The
figures come from the clean run at 813dff7 (build folder empty, eight threads), in which all
four configurations gave SIGNOFF PASS, unless a row names another run. The partition's ECO
there includes the top-down keep-out that closed the ECO'd top (see *The ECO'd top* below).

.. list-table:: Banned cells of the frozen partition, by master over all threshold voltages
   :header-rows: 1

   * - banned master
     - cells
   * - INVxp33
     - 2,095
   * - OAI22xp33
     - 1,809
   * - NOR2xp33
     - 1,521
   * - OAI322xp33
     - 1,092
   * - NAND2xp33
     - 740
   * - AOI21xp33
     - 522
   * - OAI21xp33
     - 507
   * - AOI22xp33
     - 330
   * - AOI222xp33
     - 180
   * - A2O1A1Ixp33
     - 174
   * - NAND3xp33
     - 141
   * - O2A1O1Ixp33
     - 103
   * - NOR3xp33
     - 82
   * - OAI32xp33
     - 75
   * - OAI321xp33
     - 69
   * - AOI31xp33
     - 53
   * - OAI31xp33
     - 43
   * - AOI32xp33
     - 41
   * - OAI331xp33
     - 34
   * - AOI321xp33
     - 32
   * - AOI311xp33
     - 12
   * - OAI311xp33
     - 9
   * - OAI222xp33
     - 5
   * - OAI33xp33
     - 3
   * - AOI331xp33
     - 3
   * - OAI332xp33
     - 1
   * - AOI33xp33
     - 1
   * - total
     - 9,677

No AOI333 or OAI333 cell was used, and the top holds no banned cell.

.. list-table:: ECO targets (``scripts/check_eco.py``, ``make eco``)
   :header-rows: 1

   * - figure
     - view_engine
     - palani_bp
     - limit
   * - banned instances left
     - 0
     - 0
     - 0
   * - banned cells replaced
     - 9,677, with 1,731 second cells
     - 0
     -
   * - resized and added, apart from replacements
     - 165 of 32,117 (0.51%)
     - 2 of 28,501 (0.01%)
     - 4%
   * - SLVT share
     - 6.3% (6.0% frozen)
     - 10.5% (10.5% frozen)
     - 32%
   * - macros, partitions, ports and outline moved
     - none
     - none
     - none

.. list-table:: Slack in ps before and after
   :header-rows: 1

   * - figure
     - view_engine
     - palani_bp
   * - flow, frozen, installed kit: SS / ss_cap / FF hold
     - +64.9 / +58.2 / +10.2
     - +18.1 / +16.1 / +12.0
   * - ECO session after the replacements and the reroute, before repair: setup / hold
     - -121.4 / +11.0
     - +10.3 / +12.2
   * - flow, ECO'd, updated kit: SS / ss_cap / FF hold
     - +20.9 / +11.3 / +10.8
     - +16.7 / +17.0 / +12.2
   * - sign-off, frozen, installed kit: setup / hold
     - +73.1 / +9.8
     - +45.0 / +10.5
   * - sign-off, ECO'd, updated kit: setup / hold
     - +31.2 / +10.1
     - +42.9 / +12.0
   * - flat timing, func: setup SS / hold FF
     -
     - +9.2 / +10.2 frozen; +6.2 / +10.8 ECO'd
   * - flat timing, shift: setup SS / hold FF
     -
     - +751.7 / +10.2 frozen; +748.6 / +10.8 ECO'd

The partition's stage first routed 20,782 nets again around the top's keep-out; 9
violations were left after the first route and closed after one legalization of the 22
changed cells beside them with a site of padding. Its repair changed 246 cells in the first
round, of which the ECO check counts 165 as resized apart from the replacements, and none in
the second,
which left 206 nets without wires; the stage routed them again. The top's stage routed again
the 18 nets that touched the ECO'd abstract's new obstructions, and its repair resized two
buffers (``rebuffer1659`` and ``rebuffer1677``) for setup at SS.

Static drop after the ECO (sign-off): 0.33% on VDD and 0.24% on VSS in the partition
(0.33% / 0.24% frozen), 1.64% / 1.19% at the top (1.61% / 1.16% frozen). Power on the
workload at TT: 48.6 mW for the partition (47.7 frozen), 237.5 mW at the top (233.9
frozen).

Found on the way
~~~~~~~~~~~~~~~~

- A make of the partition called from the top's settings inherited the top's exported macro
  timing lists and the top's ``MACRO_GDS``; the partition's settings now name their own
  (commit 7fa657f).
- The flat timing of the ECO'd top in ``make signoff`` did not name the partition's ECO'd
  views, so make ran the top's ECO again on the frozen views (clean run at f9ffd63). That run
  showed a fault of the stage: a repair round that kept no change had still taken out the
  detailed wires of 58 nets (GRT-1347), and the stage wrote a layout with those nets open,
  which extraction refused (RCX-0577, 58 faults). The stage now routes such nets again, and
  stops if any signal net is left without wires; on the same bad input it found and routed
  the 58 nets (commit 5a7f26e).

The ECO'd top
~~~~~~~~~~~~~

A whole sign-off run of the ECO'd top in the working build (code of ece2730, before the fixes
below; not part of a clean run) failed::

  FAIL  lvs          6 of 7 items passed, 1732 s
          fail shorts: 4 shorts: VDD to _07108_ to _07114_ to net1394, net1373 to net3051 to
          net3090 to net3874, net4530 to the inside of u_engine_1, net1059 to the inside of u_engine_3
  FAIL  drc          3 of 5 items passed, 2321 s
          fail rule/M4.AUX.3: 2 of 'M4 may not bend' ...
          fail rule/M5.AUX.3: 21 of 'M5 may not bend' ...
  FAIL  routing      3 of 14 items passed, 3004 s
  SIGNOFF FAIL palani_bp_eco (not signed off): 24 passed; failed: routing, power, ir, drc, lvs, levels, record

Power, ir and levels failed on the partition report's path, fixed in ece2730; record needs a
row that a passing run would write. Slack passed (setup +47.8 ps, hold +11.9 ps).

Cause. The shorted nets lie over the partitions (x 203 to 305 um). The partition's abstract
obstructs its own shapes on M1 to M5 one by one, and the top was routed, and its M5 straps
laid, through the gaps. The partition's ECO put wiring into some of those gaps (1,500 new
obstruction shapes on M2 to M5), which the top's frozen wires and straps now touch.

Three attempts missed and the fourth closed it:

1. ``scripts/partition_conflicts.py`` lists the top nets within spacing of obstructions that
   the ECO'd abstract holds and the frozen one did not: 97 nets, among them all 9 of the
   shorts; on the frozen abstract alone it finds none, so it fails on the bad input and not on
   the good one. Routing them again (commit bb523e7) left 53 in place, because the frozen
   database carries the frozen abstract, which the router kept routing around.
2. Each partition instance takes the ECO'd abstract, read into a library of its own, before
   the reroute (commit 91b0170). The router then closed all but 4 violations, Metal Spacing
   and a Short on M5 between the top's own VDD and VSS straps over ``u_engine_0`` and
   ``u_engine_2`` and the partition's new wires; the ECO may not move the top's grid, so the
   stage stops (``detailed route of the ECO does not close after 4 attempts``).
3. A partition ECO routed on M2 to M4 alone (tried in the working build, not committed)
   needed 313 resized cells (0.97%) and moved the conflicts to M4: 376 top nets.

What limited it: the partition's abstract leaves M1 to M5 open over the partition, and the top
uses them.

4. The fix: a top-down keep-out in the partition's ECO (commit 7310963).
   ``flow/eco/keepout.tcl`` reads the frozen top's database and writes every shape of the top
   on M1 to M5 and the cuts between them (signal wires, vias, and the supply straps and their
   vias) that lies over any of the four copies or within 1 um of its outline, in the
   partition's own coordinates (the south copies are mirrored), in one list without repeats:
   107,955 rectangles (before repeats were dropped: M5 42,587, V1 45,774, all in the outline
   margin, M3 17,589, M4 17,143, M2 11,459, the rest on V2 to V4 and M1). A top wire that ends on a
   partition pin is cut back within 0.1 um of the pin, on the pin's layer and the two layers
   on each side, since the partition's own wire reaches the pin from inside. The partition's
   ECO makes them routing obstructions before it routes anything and takes them out before
   the database is written, so that neither its layout nor its abstract holds them.

   Result in the working build: the partition's ECO routed 20,782 nets again and closed
   (9 violations after the first route, mended by one legalization with padding); its repair
   then resized 165 cells (0.51%) and reached setup +14.9 ps and hold +11.0 ps in the flow.
   Before the top's ECO, 18 top nets passed within spacing of the ECO'd abstract's new
   obstructions by the project's approximate count (97 before the keep-out); the top's ECO
   routed them again and the count after it is 0. Whole sign-off runs (working build, code
   of 1b5b38e): ``view_engine_eco`` SIGNOFF PASS (setup +31.2 ps, hold +10.1 ps); ``palani_bp_eco``
   found nothing under its three pending rows (lvs shorts, drc M5.AUX.3, routing rules), and
   every other check passed (setup +42.9 ps, hold +12.0 ps, drop 1.64% VDD and 1.19% VSS,
   237.5 mW). The rows were taken out (commit 813dff7).

   Clean run at 813dff7 (``make signoff``, build folder empty): SIGNOFF PASS for ``palani_bp_eco``, with 29 checks passed (setup +42.9 ps, hold +12.0 ps, drop 1.64% VDD and 1.19% VSS, 237.5 mW), and the ECO check with no touching net (``runs/signoff/palani_bp_eco.txt``).

First trial, on the first closure's databases
---------------------------------------------

This trial came before the closure changed both frozen databases. Its open items (the record
rows, the top's frozen check, the whole runs) were taken up on the closed databases above.

Figures below come from commit eb92924 on the partition database that the whole sign-off run
at 9867681 passed, and on the top database routed before the chains were stitched again in
bf96ba0 (7,306 hold cells).

Replacements
~~~~~~~~~~~~

Six of the 30 banned masters of a threshold voltage have an allowed master of the same
function and footprint, and six more one of the same function at the next drive, which is
wider. The other 18 have none. Each of those becomes the gate without the output inversion
(AO or OA) and an INVxp67, or for A2O1A1I an AO21x1 and a NAND2xp5. Where the new gate has one
input more in a group, a pin of that group is connected twice, which leaves the function as it
was. The first cell keeps the banned cell's name and the second one is named ``NAME_output``,
which the ECO's check counts with the replacement. Every replacement keeps the threshold
voltage of the cell it replaces. The table is ``flow/eco/replacements.tcl``, and each two-cell
mapping was compared with the banned cell's Liberty function over all input values before it
was used (outside the project). The sign-off checks ``equiv`` and ``rtl`` prove the result.

The partition held 9,602 banned cells. The top was synthesized without them and holds none.

.. list-table:: Banned cells of the partition, all threshold voltages
   :header-rows: 1

   * - banned master
     - cells
     - replacement
   * - INVxp33
     - 2,057
     - INVxp67
   * - OAI22xp33
     - 1,806
     - OAI22xp5
   * - NOR2xp33
     - 1,558
     - NOR2xp67
   * - OAI322xp33
     - 1,092
     - OA332x1 and INVxp67
   * - NAND2xp33
     - 706
     - NAND2xp5
   * - AOI21xp33
     - 504
     - AOI21xp5
   * - OAI21xp33
     - 492
     - OAI21xp5
   * - AOI22xp33
     - 315
     - AOI22xp5
   * - A2O1A1Ixp33
     - 182
     - AO21x1 and NAND2xp5
   * - AOI222xp33
     - 181
     - AO222x2 and INVxp67
   * - NAND3xp33
     - 143
     - NAND3x1
   * - O2A1O1Ixp33
     - 104
     - O2A1O1Ixp5
   * - NOR3xp33
     - 86
     - NOR3x1
   * - OAI32xp33
     - 74
     - OA33x2 and INVxp67
   * - OAI321xp33
     - 67
     - OA331x1 and INVxp67
   * - AOI31xp33
     - 53
     - AOI31xp67
   * - OAI31xp33
     - 41
     - OAI31xp67
   * - AOI32xp33
     - 40
     - AO32x1 and INVxp67
   * - OAI331xp33
     - 34
     - OA331x1 and INVxp67
   * - AOI321xp33
     - 31
     - AO331x1 and INVxp67
   * - OAI311xp33, AOI311xp33
     - 12 each
     - OA331x1 or AO331x1 and INVxp67
   * - OAI222xp33
     - 4
     - OA222x2 and INVxp67
   * - OAI33xp33, AOI331xp33
     - 3 each
     - OA33x2 or AO331x1 and INVxp67
   * - OAI332xp33, AOI33xp33
     - 1 each
     - OA332x1 or AO33x2 and INVxp67
   * - total
     - 9,602
     - 1,737 second cells

No AOI333 or OAI333 cell was used in the partition.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The fill is removed, the banned cells are replaced in place, and detailed placement legalizes
the changed cells with every other cell locked. Seven cells moved over 12 rows, the farthest by
4.3 um. The wires of the 20,732 nets on changed cells are taken out and routed again within an
incremental global route.

The first detailed route left 12 end-of-line violations on M2, each at the left edge of an
unchanged SDFHx1 that a wider replacement now abutted::

  violation type: Lef58EolKeepOut
    srcs: net:_16875_ inst:u_project.g_multiplier\[2\].low_product\[30\]$_DFF_P_

Routing the named nets again gave the same 12. The stage now legalizes the changed cells
beside each violation again with one site of padding on either side, and routes their nets
again. That closed with no violation at the second attempt, for 32 cells. The same step also
covers a detailed route that stops on a pin without an access point (DRT-1231).

Timing
~~~~~~

The stage times the routed layout from extraction with the updated rules. Note that the flow's
``ss`` corner on the updated kit already carries the capacitance rise, and ``ss_cap`` raises
that extraction by another 10%, so it stays a margin over the update. After the replacements
the worst setup slack over the three corners was -111.4 ps, on multiplier paths through
several replaced cells, such as the OA332x1 and INVxp67 that replace an OAI322xp33 (76 and
23 ps at SS). Setup repair at the flow's margin of 15 ps resized 227 cells (51 up, 23 down and
153 to another threshold voltage), and the 694 nets of the 213 changed cells were routed
again. Only ends under the margins are repaired, and the last steps of setup repair, which
change the clock tree, are left out.

At the top, hold repair to the flow's 8 ps margin padded some 800 ends in a first try, for one
end that missed by a fraction of a picosecond. The top met sign-off with less than that
margin, so the ECO repairs its hold to 0 and the partition's to 8 ps. The top's ECO then
changed nothing.

.. list-table:: Flow reports (``make report STAGE=8_final`` and the ECO's own report step), worst slack in ps
   :header-rows: 1

   * - level and database
     - kit
     - setup SS
     - setup ss_cap
     - hold FF
   * - view_engine, frozen
     - installed
     - +71.6
     - +65.3
     - +7.3
   * - view_engine, replaced, before repair
     - updated
     - -111.4 (worst of the three)
     -
     - +8.3
   * - view_engine, ECO'd
     - updated
     - +21.5
     - +15.1
     - +8.3
   * - palani_bp, frozen
     - installed
     - +24.9
     - +28.0
     - +6.5
   * - palani_bp, ECO'd
     - updated, partition ECO'd
     - +12.8
     - +16.5
     - +8.0

ECO targets
~~~~~~~~~~~

.. list-table:: ``scripts/check_eco.py`` against the frozen level
   :header-rows: 1

   * - figure
     - view_engine
     - palani_bp
     - limit
   * - banned instances left
     - 0
     - 0
     - 0
   * - banned cells replaced
     - 9,602, with 1,737 second cells
     - 0
     -
   * - resized and added, apart from replacements
     - 141 of 32,166 (0.44%)
     - 0 of 36,284
     - 4%
   * - SLVT share
     - 6.1% (5.8% frozen)
     - 9.9%
     - 32%
   * - macros, partitions, ports and outline moved
     - none
     - none
     - none

The partition's cells grew from 32,158 to 33,895 and its cell area from 4,294.6 to
4,496.3 um2 (utilization 56.1% to 57.7%).

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/view_engine_eco.toml`` ran once whole on the ECO'd partition (the files
of eb92924, which the stage writes again unchanged). A first whole run had been stopped after
ten minutes, when its equivalence, size and gate simulation checks failed on the frozen
synthesized netlist, whose banned cells the updated kit no longer describes. A fresh synthesis
against the updated kit left 358 registers undecided after 14 minutes (``--only
size,equiv``), so ``files.synth`` is now the frozen netlist with the ECO's replacements::

  PASS  slack        36 of 36 items passed, 210 s
  PASS  equiv        6 of 6 items passed, 219 s
  PASS  frozen       5 of 5 items passed, 225 s
  PASS  drc          3 of 3 items passed, 862 s
  PASS  ir           2 of 2 items passed, 1220 s
  ERROR faults       1 of 2 items passed, 16 s
          error eco_without_kit_update: the command fails without the fault: make: *** [flow/eco.mk:14: eco] Error 2
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for view_engine_eco: run once with --record, and commit it
  SIGNOFF FAIL view_engine_eco (not signed off): 29 passed; failed: faults, record; not applicable: antenna, rebuilt, levels

The fault's copy of the project lacked the frozen synthesized netlist, which is now among its
needs. ``--only faults`` then passed both faults (2 of 2). The record check needs a row for
``view_engine_eco`` in ``runs/signoff.csv``, which a run with ``--record`` writes, and that run
has not been made. The partition is therefore not yet signed off on the updated kit.

.. list-table:: Sign-off figures of the partition
   :header-rows: 1

   * - figure
     - frozen, installed kit (9867681)
     - ECO'd, updated kit
   * - setup slack, SS (ps)
     - +82.6
     - +29.3
   * - hold slack, FF (ps)
     - +9.6
     - +8.3
   * - port skew (ps)
     - 7.5
     - 7.3
   * - clock skew (ps)
     - 13.0
     - 12.9
   * - static drop (%)
     - 0.30
     - 0.30
   * - power on the workload (mW)
     - 47.6
     - 48.5
   * - cell area (um2)
     - 4,295
     - 4,496

The ``[frozen]`` table keeps ports, pins, pin order, outline and clock tree, and all five
items passed. Its figures count 1,737 cells added, 9,743 resized (replacements included),
2,320 moved and none removed. Logic and placement are not frozen, because a two-cell
replacement changes the gate's structure and the changed cells are legalized. The
equivalence and RTL checks and ``scripts/check_eco.py`` cover them instead.

The top
~~~~~~~

The top holds no banned cell, and on the updated kit with the partition's ECO'd views its
ECO session read setup +19.7 ps and hold +8.0 ps, so nothing was repaired and the ECO'd layout
equals the frozen one. Only subsets of sign-off were run on it::

  PASS  electrical   13 of 13 items passed, 522 s
  PASS  slack        36 of 36 items passed, 523 s
  ERROR frozen       0 of 1 items passed, 38 s
          error run: frozen.start is the final layout itself

The frozen check compares the files by content and refuses a start that equals the result,
which is what an ECO that changes nothing writes.

.. list-table:: The top before and after, slack in ps
   :header-rows: 1

   * - figure
     - frozen, installed kit
     - ECO'd, updated kit
   * - sign-off setup, SS
     - +67.2 (whole run)
     - +61.8 (``--only slack``)
   * - sign-off hold, FF
     - +5.6 (whole run)
     - +6.9 (``--only slack``)
   * - flat timing, setup at SS (func)
     - +21.0 (ca6251e)
     - +8.3
   * - flat timing, hold at FF (func)
     - +6.5 (ca6251e)
     - +8.0

Flat timing ran as ``make DESIGN=palani_bp flat-timing`` with the ECO's build folder, the
updated kit and the partition's ECO'd netlist and parasitics (``ENGINE_NETLIST``,
``ENGINE_SPEF``). The scan shift of the ECO'd top with the ECO'd partition netlist passed all
21 chains, run by hand with ``scripts/scan_shift.py``, since the make target names the frozen
partition netlist.

Not run or open
~~~~~~~~~~~~~~~

- The record check of both levels needs a row from ``signoff run --record`` in
  ``runs/signoff.csv``.
- The top's frozen check cannot judge an ECO that changed nothing.
- No whole sign-off run of the top was made. DRC, LVS, IR drop, power, equivalence and the
  levels check of the ECO'd top are not run, and the levels check would fail while the
  partition's run is not a PASS.
- The frozen top used here predates the restitched chains of bf96ba0, and the partition's
  straps are being widened. Both frozen databases will change, and the ECO must then run
  again on them.
