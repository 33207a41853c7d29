Kit update
==========

The kit update arrives after RTL freeze. It bans every xp33 cell and the
AOI333 and OAI333 families in all Vts, and raises wire capacitance by 10% on
M1 to M5 and by 6% on M6 and M7. Resistance and M8, M9 are unchanged.
``make kit`` applies it with ``scripts/kit_update.py`` to a copy of the
installed platform in ``build/kit/asap7_update``, which the ECO reads as its
``PLATFORM_DIR``. The banned patterns are ``BANNED_CELLS`` of the design's
settings (``*xp33_* AOI333* OAI333*``), and the factors are ``KIT_CAPACITANCE``
in the ``Makefile``. Figures below are from the run at commit 6b898f9.

What the copy holds
-------------------

Every file of the platform is a link into the installed one, except the
changed ones:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``lib/NLDM/*.lib.gz`` (48 files)
     - banned cells taken out, 30 at each Vt and corner over the AO,
       INVBUF, OA and SIMPLE files
   * - ``dont_use.txt``
     - the 120 banned masters, one a line (30 at each of R, L, SL and SRAM)
   * - ``setRC.tcl``
     - capacitance of ``set_layer_rc`` on M1 to M7 and of ``set_wire_rc``
       ``-signal`` and ``-clock`` raised
   * - ``rcx_patterns.rules``
     - coupling and fringe capacitance of every table of metals 1 to 7
       raised
   * - ``KIT_UPDATE``
     - the summary below, which marks the copy as updated

LEF and GDS stay links, because the frozen layouts still place banned
masters until the ECO replaces them. A Liberty file with no banned cell
(SEQ, the DFFHQN variants and the SRAMs) stays a link. The SIMPLE RVT FF
file of 211120 is a link to that of 250407 in the kit, and stays one in the
copy, so that the flow's corner list reads the updated file under either
name.

The average wires of ``set_wire_rc`` are raised by the full 10%. Both
partitions route on M2 to M5 only, where 10% is exact, and the top routes
most of its length there too, so the 6% of M6 and M7 is left out of the
average. This matches the flow's ``ss_cap`` corner, which raised the same
two values by 10% before the update.

Each row of the extraction rules reads spacing, coupling capacitance, fringe
capacitance and resistance. In the ``RESOVER`` tables the first two columns
are the two spacings and the last is resistance, so those tables are not
changed. In every other table (``OVER``, ``UNDER``, ``DIAGUNDER``,
``OVERUNDER``) columns two and three are multiplied by the factor of the
table's own metal. A wire on M5 under M6 therefore takes 10%, which is the
measured wire's layer. Spacing and resistance columns are identical to the
kit's, which was checked with a diff of columns one and four.

What ``make kit`` printed
-------------------------

::

  liberty: 105 files read, 48 rewritten, 360 of 2523 cells removed, 120 masters
    Vt      SS   TT   FF  masters
    RVT     30   30   30  30
    LVT     30   30   30  30
    SLVT    30   30   30  30
    SRAM    30   30   30  30
  dont-use list: dont_use.txt, 120 masters
  setRC.tcl capacitance, before and after:
    M1      x1.10  1.000000E-10 -> 1.100000E-10
    M2      x1.10  1.845420E-01 -> 2.029962E-01
    M3      x1.10  1.539550E-01 -> 1.693505E-01
    M4      x1.10  1.894340E-01 -> 2.083774E-01
    M5      x1.10  1.715930E-01 -> 1.887523E-01
    M6      x1.06  1.761460E-01 -> 1.867148E-01
    M7      x1.06  1.470300E-01 -> 1.558518E-01
    clock   x1.10  1.445490E-01 -> 1.590039E-01
    signal  x1.10  1.733230E-01 -> 1.906553E-01
  rcx_patterns.rules coupling and fringe, resistance unchanged:
    M1  x1.10  13 tables, 160 rows, 185 values, sum 0.00667167 -> 0.00733883
    M2  x1.10  20 tables, 244 rows, 331 values, sum 0.0138619 -> 0.0152481
    M3  x1.10  25 tables, 304 rows, 416 values, sum 0.015575 -> 0.0171325
    M4  x1.10  28 tables, 340 rows, 514 values, sum 0.020224 -> 0.0222464
    M5  x1.10  29 tables, 352 rows, 546 values, sum 0.0207129 -> 0.0227842
    M6  x1.06  27 tables, 327 rows, 562 values, sum 0.0224003 -> 0.0237443
    M7  x1.06  23 tables, 278 rows, 496 values, sum 0.0196337 -> 0.0208117
    unchanged: M8 M9 Pad

The 30 masters at each Vt are all xp33 cells: 12 of the AO group, 13 of OA,
4 of SIMPLE and ``INVxp33``. The kit's only AOI333 and OAI333 cells are
``AOI333xp33`` and ``OAI333xp33``, so those two patterns add no master of
their own. Each rewritten Liberty file is read
back by the script, which checks that the braces close, that no banned cell
is left and that the cell count fell by exactly the number removed. A diff
of three of them against the kit shows deleted lines only.

Checks on the copy
------------------

The router read the four cell groups of the flow at all three corners and
all Vts from the copy, with the copy's ``setRC.tcl``, and found
``NAND2xp33_ASAP7_75t_R`` gone and ``NAND2xp5_ASAP7_75t_R`` present. It then
extracted the partition's final layout (``build/view_engine/8_final.def``,
35,248 nets) with the kit's rules and with the copy's:

.. list-table::
   :header-rows: 1

   * - rules
     - total capacitance
     - coupling capacitors kept
   * - kit
     - 27.240 pF
     - 124,447
   * - update
     - 29.964 pF
     - 136,018

The ratio is 1.1000 on every one of the 29,310 nets above 0.1 fF, and the
summed resistance is unchanged, as expected for a partition that routes on
M1 to M5 alone. More coupling capacitors are kept as such because more of
them pass the extractor's threshold.

The GDS merge of the same DEF with the copy's LEF, GDS and ``asap7.lyt``
wrote 320 cells, as the flow's own merge does. With the copy named by a
relative path, the merge resolved the LEF files elsewhere, warned 297,022
times on ``VIA12`` and wrote 316 cells without exiting non-zero, so
``KIT_DIR`` is an absolute path. The ``lef-files`` entry of ``asap7.lyt`` is
not used, because the merge script names every LEF itself, so the technology
file stays a link.

The installed platform was hashed before and after the runs and is
unchanged.

Refused inputs
--------------

``tests/cases/kit_update_faults.sh`` runs the script on bad inputs and passes
only when each one stops it, with its own message and without a copy::

  refused pattern: kit update failed: banned pattern matches no cell: AOI444*
  refused layer: kit update failed: capacitance for M12, which is no routing layer of lef/asap7_tech_1x_201209.lef
  refused setrc_layer: kit update failed: .../setRC.tcl: no capacitance for M8
  refused missing: kit update failed: platform file missing: .../missing.platform/setRC.tcl
  refused liberty: kit update failed: .../asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz: library group not closed (depth 1)
  refused rules: kit update failed: .../rules.platform/rcx_patterns.rules:850: unparsed row '0.018 8.9604e-05 1.92767e-05 '
  refused updated_source: kit update failed: .../build/kit/asap7_update already holds the kit update (KIT_UPDATE)
  refused updated_output: kit update failed: build/kit/asap7_update exists; remove it first (it already holds the kit update)

A first version of the damaged rules case blanked the number of a section
header instead of a row and was accepted. The script has since refused every
line outside a table that it does not know.

Open points
-----------

- The flow's ``ss_cap`` corner raises capacitance on top of the platform's
  values, and the reports scale the extracted SPEF by 1.10 for it. With the
  copy as ``PLATFORM_DIR`` that raise would be counted twice, so the ECO's
  own corners must read the copy's values as they are.
- The updated Liberty files no longer describe the banned masters, so a
  frozen layout read with them leaves those instances without timing until
  they are replaced.
- No timing, power or sign-off run has used the copy yet.

ECO targets
-----------

``scripts/check_eco.py`` holds an ECO'd DEF to the ECO targets against the
frozen DEF of the same level. It reads ``BANNED_CELLS`` from the level's
settings and the class of every master from the LEF files, and sorts
instances as the flow's reports do: a ``BLOCK`` is a macro or partition, a
``WELLTAP`` or ``ENDCAP`` a tap, a ``CORE SPACER`` fill, and the rest are
standard cells. Both DEFs are streamed and read only as far as their
components and pins, so the top's 180 MB DEF takes 17 s and 33 MB.

.. list-table::
   :header-rows: 1

   * - target
     - rule
   * - banned instances
     - none left among the standard cells
   * - resized and added
     - at most 4% of the frozen level's standard cells, macros and
       partitions (fill and taps count in neither the changes nor the basis)
   * - SLVT share
     - at most 32% of the standard cells whose master ends in ``_SL``
   * - macros and partitions
     - same master, location and orientation
   * - ports
     - same shapes, layers and positions
   * - outline
     - same ``DIEAREA`` and units

A replacement keeps the name of the banned instance. A cell that a
replacement adds is named after the banned instance with a suffix
(``NAME_output``) and counts with the replacement, because 1,737 of the
partition's 9,602 banned instances have no other master of the same
function in the kit (``OAI322xp33``, ``AOI222xp33``, ``A2O1A1Ixp33`` and 21
more). Resized means the same name on another master, and added means a new
name.

The check at commit a10180d, run on the partition's frozen final DEF
(``build/view_engine/8_final.def``) against itself, gives 32,158
cells, 8 macros, 2,439 taps, 181,872 fill, SLVT 5.8% and one miss, as the
flow's report of ``8_final`` does::

  FAIL 9602 banned instances left

The top's final DEF against itself passes with 36,274 cells, 10 macros and
partitions, and SLVT 9.9%.

``tests/cases/eco_faults.py`` writes damaged copies of the partition's final
DEF and passes only when each gets exactly its own verdict. The clean copy
replaces every banned cell, with a buffer named ``NAME_output`` beside the
1,737 that have no same-function master, and must pass::

  refused frozen_itself: FAIL 9602 banned instances left
  passed clean: PASS every ECO target
  refused banned_kept: FAIL 1 banned instances left
  refused added_buffers: FAIL 5.00% of instances resized or added, over 4%
  refused resized_cells: FAIL 5.00% of instances resized or added, over 4%
  refused moved_macro: FAIL 1 macros or partitions moved, reoriented, added or removed
  refused turned_macro: FAIL 1 macros or partitions moved, reoriented, added or removed
  refused moved_port: FAIL 1 ports moved, added or removed
  refused slvt: FAIL SLVT 35.0% of cells, over 32%
  refused truncated: ECO check cannot run: section COMPONENTS is not closed
  refused missing: ECO check cannot run: cannot read build/kit/eco_faults/missing.def: No such file or directory

A first version of the resized case took the replacements of banned cells
for resizes, and one of the moved port looked for ``PLACED`` where the
flow's pins are ``FIXED``. Both passed the check until the copies were
mended. The check has not been run on a partition moved at the top, which
takes the same path as a moved SRAM.
