Functional ECO at the outputs
=============================

Release 1.0 left two outputs of the top unknown in a four-state run of its routed netlists
from power-up. Nineteen of the 21 ``scan_out`` bits carried the last flop of a chain, which
holds data and has no reset, and ``vox_last`` stayed high for one ``clk_core`` edge after
``vox_valid`` had gone low in a core reset. The change request makes every ``scan_out`` bit 0
while ``scan_en`` is 0, and ``vox_last`` low from the same edge as ``vox_valid``.

The RTL change is the patch ``eco/outputs.patch`` (``vox_last = out_last & rst_n``), applied by
``make eco-rtl`` to a copy in ``build/eco_outputs/src``. The RTL already ties ``scan_out`` low,
since its chains are stitched in layout. For a rebuild from RTL the gating belongs where the
chain ends are joined to the ports (``flow/palani_bp/place.tcl``), and here it is added by the
ECO stage ``flow/eco_outputs/outputs.tcl`` on the kit update's routed top
(``build/eco/palani_bp/8_final.odb``), on the updated kit. The partitions and every 1.0
script and database stay as they were.

The stage
---------

Each port buffer keeps its place. A gate is inserted ahead of it, beside the buffer or beside
the driver of the buffer's input, whichever lies nearer to a net of its enable.

* ``scan_out[20:0]``: an AND2x2 gate, enabled from the nearest net of the ``scan_en`` buffer
  tree with room for one more load. The gates of chains 5 to 20 stand where the chains leave the
  partitions, in the channels between the columns.
* ``vox_last``: the first attempt took the nearest net of the core reset's own polarity, six
  buffers deep in the reset tree, and missed setup at the port by 214.8 ps in the stage's own
  timing. The gate now takes the same net that gates ``vox_valid`` (``net7731``, the reset's
  complement), as a NOR2 gate with the value inverted by an INV ahead of it. ``vox_last`` and
  ``vox_valid`` then fall at the same edge by construction, and the path is the same as
  ``vox_valid``'s.

Only the 23 new cells were free in legalization (largest move 1.5 um). The 55 nets whose
connections changed lost their wires and were routed incrementally, clean at the first detailed
route. The stage times func and shift at SS, ss_cap and FF with its own extraction before and
after the change. Nothing missed, so no repair ran and no existing cell was resized or moved.
The stage takes about 25 s with 8 threads.

Results
-------

Working build with the sources of e842259 (``make eco-outputs-signoff THREADS=8 SIGNOFF_FLAGS=--record``,
44 min), against the kit update's top of the same build.

.. list-table:: slack in ps
   :header-rows: 1

   * - figure
     - kit update's top
     - after the functional ECO
   * - flow report func: setup SS / ss_cap, hold FF
     - +16.7 / +17.0, +12.2
     - +50.2 / +34.4, +12.2
   * - flow report shift: setup SS / ss_cap, hold FF
     - +748.6 / +745.2, +12.2
     - +748.6 / +745.2, +12.2
   * - sign-off setup / hold, worst of every mode and corner
     - +42.9 / +12.0
     - +38.5 / +12.0
   * - sign-off output setup at SS, func
     - +66.0 (``scan_out[19]``)
     - +111.0 (``vox_last``)
   * - flat timing func: setup SS / hold FF
     - +6.2 / +10.8
     - +20.9 / +10.8
   * - flat timing shift: setup SS / hold FF
     - +748.6 / +10.8
     - +748.6 / +10.8
   * - static drop VDD / VSS (sign-off, share 2.0%)
     - 1.64% / 1.19%
     - 1.64% / 1.19%
   * - power on the workload at TT
     - 237.5 mW
     - 237.5 mW
   * - SLVT share (limit 32%)
     - 10.5%
     - 10.5%

In functional mode ``scan_out`` is now constant, so the flow's worst setup, which was the
partitions' chain ends at ``scan_out`` timed at the functional period, has gone. The sign-off
setup worst is still ``scan_in[14]`` into ``u_engine_2``, 4.4 ps worse than before: the router
also rerouted 27 neighbouring nets (sign-off's frozen check counts 82 rerouted nets), which
moved that input's wiring. This was read off the two reports and not traced further.

.. list-table:: own checks
   :header-rows: 1

   * - check
     - command
     - result
   * - ECO targets
     - ``make eco-outputs-check``
     - pass: 23 cells added (21 AND2, 1 NOR2, 1 INV), 0 removed, 0 moved, 0 resized; the basis
       for repair is the 209 instances on the 55 changed nets; no port, partition or outline
       change; 0 banned cells; SLVT 10.5%; drop estimate 0.67% / 0.71%; the partition's layout
       in the top's GDS has the same digest as the kit update's partition GDS, 4 copies
   * - floorplan
     - ``make DESIGN=palani_bp eco-floorplan ECO_FLOORPLAN_DEF=...``
     - pass against the frozen top: outline, 329 pins, 10 macros, 5 blockages, channels
   * - equivalence with the patched RTL
     - ``make eco-outputs-equivalence``
     - EQUIVALENT (scan_en held at 0, scan outputs left out as in 1.0)
   * - scan shift
     - ``make eco-outputs-scan-shift``
     - pass, 21 chains, 25,112 flops, through the 21 gates
   * - four-state, patched RTL
     - ``make DESIGN=palani_bp four-state-outputs``
     - pass, 6,513 cycles
   * - four-state, routed netlists of the changed top and the kit update's partition
     - ``make eco-outputs-four-state``
     - pass, 6,513 cycles (1.0's netlists: 6,511 errors)
   * - whole sign-off
     - ``signoff run signoff/palani_bp_outputs_eco.toml --record``
     - every check passed except faults, where the equivalence fault's clean copy lacked the
       synthesis hints (files over 1 MB are not copied) and ran out of time; its needs were
       corrected before the release run

The four-state runs use the 1.0 bench's check unchanged. The patched bench adds the run
``last_beat_reset`` and a port check that ``vox_last`` is low in a core reset; both fail on the
1.0 RTL (``tb/README.rst``).

Planted faults
--------------

``tests/cases/outputs_eco_faults.py`` writes damaged copies of the changed top, or of the
inputs it is held to, and runs the ECO's own checks on them. A case passes only when its check
refuses the copy with its own message, and each clean copy must pass. For a moved, resized or
removed cell and a moved partition the check must also list the instance, because a moved cell
and a moved partition give the same line. The run at 6618946 used the working build of the
changed top described above (DEF sha256 7c3a0e71...), with four target checks side by side and
then the simulations and proofs one at a time on four threads. It took 12 min 43 s, and all 18
cases passed::

  python3 tests/cases/outputs_eco_faults.py --work build/outputs_faults

.. list-table:: cases, with the line that refused each
   :header-rows: 1

   * - case
     - damage
     - check
     - result
   * - ``clean``
     - none
     - target check
     - ``PASS every target of the functional ECO``
   * - ``moved_cell``
     - ``_21607_`` (INVx2, on no changed net) 0.216 um east
     - target check
     - ``FAIL 1 cells, macros or partitions of the start moved or turned``
   * - ``resized_cell``
     - ``_21608_`` from RVT to LVT, on no changed net
     - target check
     - ``FAIL 1 cells added or resized off the changed nets``
   * - ``removed_cell``
     - ``_21609_`` taken out
     - target check
     - ``FAIL 1 cells of the start removed``
   * - ``moved_port``
     - ``vox_last`` 0.144 um north
     - target check
     - ``FAIL 1 ports moved, added or removed``
   * - ``moved_partition``
     - ``u_engine_1`` 1.08 um east
     - target check
     - ``FAIL 1 cells, macros or partitions of the start moved or turned``
   * - ``banned_cell``
     - the ``vox_last`` gate as NOR2xp33
     - target check
     - ``FAIL 1 banned cells``
   * - ``frozen_partition_gds``
     - ``--partition-gds build/view_engine/8_final.gds``
     - target check
     - ``FAIL the layout of view_engine in the top differs from the kit update's``
   * - ``drop_over_share``
     - summary with a VDD drop of 2.31%
     - target check
     - ``FAIL static drop VDD 2.31% over the top's share of 2%``
   * - ``no_gates``
     - the kit update's top given as the changed one
     - target check
     - ``FAIL the ECO added no cells of its own``
   * - ``drop_missing``
     - summary without its drop lines
     - target check
     - exit 2, ``functional ECO check cannot run: ... no static drop of VDD and VSS``
   * - ``clean_shift``
     - none
     - scan shift
     - ``SCAN SHIFT PASS palani_bp: 21 chains, 25112 flops``
   * - ``enable_tied``
     - enable of the ``scan_out[0]`` gate tied to 1
     - scan shift
     - ``chain 0: passes through AND2x2_ASAP7_75t_R eco_outputs_scan_out_0, which scan_en alone
       does not open``
   * - ``enable_swapped``
     - enable of the ``scan_out[5]`` gate on the core reset net of the ``vox_last`` gate
     - scan shift
     - the same line for chain 5 and ``eco_outputs_scan_out_5``
   * - ``clean_four_state``
     - none
     - four-state, routed netlists
     - pass, 6,513 cycles
   * - ``last_bypassed``
     - port buffer of ``vox_last`` fed from the net ahead of the gate's inverter
     - four-state, routed netlists
     - at 2.3 ns, while the core reset holds the port: ``load_ready 0 vox_valid 0 vox_last x``
   * - ``clean_equivalence``
     - none, patched RTL
     - equivalence
     - proved equal
   * - ``frozen_rtl``
     - none, frozen ``vox_egress.sv`` (``ECO_RTL_DIR=.``)
     - equivalence
     - failed, undecided when its search budget ran out after 626 s

A gate held open still shifts, since ``scan_en`` is high in shift. The scan shift script
refuses it by its trace, which stops at a gate that ``scan_en`` alone does not open, and the
simulated length of 1,639 then differs from the traced length of 0. The frozen RTL is refused
only because the proof ends without an answer. Its diagnosis lists ``vox_last`` among the
points that differ, but it gives no counterexample.

The proposed ``[[fault]]`` entries of ``signoff/palani_bp_outputs_eco.toml`` passed at a8f20b9::

  signoff run signoff/palani_bp_outputs_eco.toml --only faults -j 4 --out build/outputs_signoff_faults
  PASS  faults       5 of 5 items passed, 665 s

.. list-table:: sign-off faults
   :header-rows: 1

   * - fault
     - command
     - says
   * - ``outputs_last_gate_bypassed``
     - ``make eco-outputs-four-state``
     - ``vox_last x``
   * - ``outputs_scan_gate_held_open``
     - ``make eco-outputs-scan-shift``
     - ``which scan_en alone does not open``
   * - ``outputs_equivalence_frozen_rtl``
     - the equivalence target with the netlist taken as made
     - ``failed: see build/eco_outputs/palani_bp/logs/equivalence.log``
   * - ``outputs_start_cell_moved``
     - ``make eco-outputs-check``
     - ``cells, macros or partitions of the start moved or turned``
   * - ``outputs_frozen_partition_gds``
     - ``make eco-outputs-check``
     - ``differs from the kit update's``

The first run of these entries, at 2de113e, passed 4 of 5. The equivalence fault's clean copy
lacked the synthesis stage files, because the sign-off copy leaves out built files over 1 MB
that are named only by their folder in ``needs``. Without them the proof of the clean netlist
was undecided after 900 s. The entry now names those files, the libraries and the partition
views by pattern, and a run of that fault alone then passed in 645 s.

Not planted: an SLVT share over 32%, which would take about 6,200 more SLVT cells and so
trips the resize rule first, and a gate bypassed in the DEF, since the target check reads
placement and not function. The target check also accepts a net rewired away from the gates,
because such a net only adds to the instances that repair may touch. No case tries that.

Not checked
-----------

* The new bench run was not simulated on the routed netlists; the netlists ran the power-up
  test only.
* Equivalence of the ECO'd netlist against the frozen RTL (``make eco-outputs-equivalence
  ECO_RTL_DIR=.``, working build at 3792e5d) ended INCONCLUSIVE after 646 s (no relation
  between the registers found), not with a counterexample. The planted fault that uses it is
  caught by that failure, so it shows the proof does not pass on the wrong RTL, but not that a
  difference is found.
* ``vox_data`` has no reset and may be unknown while ``vox_valid`` is low, as in 1.0; the
  bench's check covers the control outputs.
