Floorplan checks of the ECO'd layouts
=====================================

The floorplan checks hold a layout to the floorplan of the specification
(outline, pins and their edges, macros and their orientation, the keep-out, the
channels between partitions, the routing layers and the scan chains), and the
partition's check also to its starting utilization of 52% within 6. Run by hand
on the kit update's partition (working build at 2e4afcc), the partition's check
failed on utilization alone, because the replacements of banned cells are wider::

    core 95.094 x 133.110 um, utilization 58.3%, 8 macros, 4571 of 4571 scan flops on chains
    FAIL utilization 58.3%, the target is 52.0% within 6.0

The starting utilization is a property of the frozen floorplan, and the
specification plans near 70% at most after the ECO (section "Closure and the
kit update"). Neither check compared an ECO'd layout with the frozen one.

Fix
---

Both checks take ``--eco --frozen FROZEN.def`` (commit b773c2a). The ECO'd
layout gets every item of the normal check, judged as before. The starting
utilization is computed on the frozen layout and judged against 52% within 6,
and the ECO'd utilization against the plan of 70% at most. The outline, pins,
macros, keep-out blockages and channels must also be those of the frozen layout.
A layout that can't be read stops the check with exit 2.

``make DESIGN=view_engine eco-floorplan`` checks ``build/eco/view_engine/8_final.def``
against ``build/view_engine/8_final.def``. ``make DESIGN=palani_bp eco-floorplan``
checks ``ECO_FLOORPLAN_DEF`` (by default ``build/eco/palani_bp/8_final.def``)
against ``build/palani_bp/8_final.def``. The ECO'd layout is read with the
updated kit's LEF files and, at the top, the partition's ECO'd abstract. The
report goes to ``reports/eco_floorplan.txt`` beside the ECO'd DEF unless
``ECO_FLOORPLAN_REPORT`` names another file. The top's chain check now also
passes an AND gate in front of a ``scan_out`` port when ``scan_en`` opens it
through buffers alone, which is the functional ECO's gate of release 1.1.

Results
-------

Runs at commit b773c2a in the working build, with the report written to
``build/floorplan`` (``ECO_FLOORPLAN_REPORT=build/floorplan/DESIGN/eco_floorplan.txt``).
The partition's check takes 8 s and the top's 72 s, one thread each.

.. list-table::
   :header-rows: 1

   * - layout
     - before (normal check)
     - after (``make eco-floorplan``)
   * - ``view_engine``, kit update
     - fails, utilization 58.3% against 52% within 6
     - pass, start 56.7% (52% within 6), after the ECO 58.3% (at most 70%),
       outline, 248 pins and 8 SRAMs as in the frozen layout
   * - ``palani_bp``, kit update
     - pass
     - pass, outline, 329 pins, 4 partitions and 6 SRAMs, 5 blockages and 4
       channels (11.88 to 11.97 um) as in the frozen layout

Partition::

    core 95.094 x 133.110 um, aspect 1.400, the target is 1.4 within 0.02
    macros: 8 placed R0 or MY in the core, each with 2 um free in front of its pins
    scan: 4571 of 4571 scan flops on 4 chains, every one must be on exactly one
    starting utilization 56.7% on the frozen build/view_engine/8_final.def, the target is 52% within 6
    utilization after the ECO 58.3% on build/eco/view_engine/8_final.def, the plan is at most 70%
    outline: die 97.254 x 135.270 um at (0, 0), core 95.094 x 133.110 um at (1.08, 1.08); the frozen layout's must be the same
    pins: 248 of 248 as in the frozen layout (place, layer, shape, direction), 0 new; none may change
    macros: 8 of 8 at the frozen layout's place and orientation, 0 new; none may change
    floorplan and scan targets met, and the ECO kept the frozen floorplan

Top::

    die 379.674 x 292.140 um, aspect 1.2996, the target is 1.3:1 within 0.5%
    channel u_engine_0 / u_engine_1: 11.970 um, at most 12.0 um
    channel u_engine_0 / u_engine_2: 11.880 um, at most 12.0 um
    keep-out 30.000 x 30.000 um centred at (151.870, 175.284) um, the target is 30.0 x 30.0 um at (151.870, 175.284) um
    chain 4: 272 flops on clk_ring, the target is scan_in[4] to scan_out[4] on clk_ring alone
    outline: die 379.674 x 292.140 um at (0, 0), the frozen layout's 379.674 x 292.140 um at (0, 0)
    pins: 329 of 329 as in the frozen layout (place, layer, shape, direction), 0 new; none may change
    macros: 10 of 10 partitions and SRAMs at the frozen layout's place and orientation, 0 new; none may change
    blockages: 5, the frozen layout has 5; each must be the same
    PASS build/eco/palani_bp/8_final.def: 0 failures

Planted faults
--------------

``make DESIGN=view_engine eco-floorplan-faults`` and the same for ``palani_bp``
(``tests/cases/eco_floorplan_faults.py``, commit 36165af,
``ECO_FLOORPLAN_FAULTS=build/floorplan_faults/DESIGN``) damage copies of the real
ECO'd layouts, or of the frozen one for the start's utilization, and run the ECO
mode on each. The partition passed 7 of 7 cases and the top 6 of 6, the
undamaged layout passing and every damaged one refused with the line below.

.. list-table::
   :header-rows: 1

   * - fault
     - ``view_engine``
     - ``palani_bp``
   * - a signal pin moved 0.072 um along its edge
     - ``pins: ld_data[63] is at (12393, 19) on M3, the frozen layout has it
       at (12321, 19) on M3``
     - ``pins: scan_in[18] is at (321108, 42) on M5, the frozen layout has it
       at (321036, 42) on M5``
   * - an SRAM mirrored between R0 and MY
     - ``macros: ... is fakeram7_256x32 at (1080, 92160) R0, the frozen layout
       has fakeram7_256x32 at (1080, 92160) MY``, and the pin channel check
     - ``macros: u_accum.g_bank\[0\].u_accumulators.u_ram is fakeram_256x128
       FIXED at (117666, 51840) R0, the frozen layout has ... MY``
   * - the die 0.216 um wider
     - ``outline: die 97.470 x 135.270 um at (0, 0), the frozen layout's is
       97.254 x 135.270 um at (0, 0)``
     - ``outline: die 379.890 x 292.140 um ...``, and the keep-out's center
   * - every logic cell placed twice in the ECO'd layout
     - ``utilization after the ECO 80.6%, over the plan of at most 70%``
     - no utilization target
   * - every logic cell placed twice in the frozen layout
     - ``starting utilization 77.5%, the target is 52% within 6``
     - no utilization target
   * - the keep-out's blockages moved 0.04 um east
     - no keep-out
     - ``blockages: LAYER M1 (136910 160284) (166910 190284) is not in the
       frozen layout``, and 230 wires or vias inside the moved keep-out
   * - the frozen DEF missing
     - exit 2, ``floorplan check cannot run``
     - exit 2, ``floorplan check cannot run``

The top's own cases (``tests/cases/top_floorplan_faults.py``, run by
``make DESIGN=palani_bp check``) add the same ECO items on a small layout, where
each fails on the comparison alone: a pin moved along its edge, an SRAM
mirrored, a partition moved 0.5 um (its channel 11.5 um against the frozen
12.0 um), the die 0.05 um taller, the keep-out moved 0.04 um, and a missing
frozen layout. A ``scan_out`` behind an AND gate opened by ``scan_en`` passes,
and one opened by ``rst_core_n`` is refused (``chain 0 reaches 0 scan inputs
after 1 flops, and 1 AND gates that scan_en does not open``). That run gave 25
of 25 cases at b773c2a.

Not checked
-----------

The functional ECO's top (``build/eco_outputs/palani_bp/8_final.def``) did not
exist yet, so the chain check through its output gates has been run only on the
small layout of the planted cases. ``make signoff`` does not run
``eco-floorplan``. The comparison with the frozen top leaves out its wiring and
supply mesh. The ECO's own target check (``make eco``) compares macros, ports
and the outline again, and the ``[frozen]`` table of an ECO's sign-off
configuration compares the layout with its start. The top has no utilization
target.
