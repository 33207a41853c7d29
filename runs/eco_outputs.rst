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

Not checked
-----------

* The new bench run was not simulated on the routed netlists; the netlists ran the power-up
  test only.
* ``vox_data`` has no reset and may be unknown while ``vox_valid`` is low, as in 1.0; the
  bench's check covers the control outputs.
