ECO patches
===========

An ECO leaves the frozen RTL, testbench and flow scripts as they are, so that make still
rebuilds the frozen design. A change to the RTL or to a test that an ECO needs is kept here
as a patch, which make applies to a copy of the sources in the ECO's build folder.

The kit update needs no such patch. Its ECO changes cells and wires only, by the scripted
stage in ``flow/eco/`` on each level's frozen routed database, and the RTL and testbench are
those of the frozen design.

Outputs at reset and outside test
---------------------------------

Release 1.1 changes the top's outputs in two ways, on the kit update's routed top.

``outputs.patch`` gates ``vox_last`` in ``rtl/vox_egress.sv`` with the synchronized core reset,
as ``vox_valid`` already is. In release 1.0 a core reset that caught a tile's last beat on the
port took ``vox_valid`` low but left ``vox_last`` high for one more ``clk_core`` cycle, because
``out_last`` clears only at the next edge. With the patch both are low from the same edge. The
patch also adds the testbench run ``last_beat_reset`` and a port check for this, which
``tb/README.rst`` describes. In the routed top the change is one gate that joins
``vox_last`` and the synchronized core reset.

``make eco-rtl`` copies ``rtl/`` and ``tb/`` to ``build/eco_outputs/src`` and applies the patch
there without fuzz, again whenever the content of the patch or of those sources changes. The
design description ``designs/palani_bp_outputs_eco.json`` takes ``vox_egress.sv`` and
``palani_bp_tb.sv`` from that copy and every other file from ``rtl/`` and ``tb/``, so the
partition's RTL is that of the kit update.

Every ``scan_out`` bit must be 0 while ``scan_en`` is 0. The RTL ties every bit to 0, because
the chains are made in the layout, so the gates are no RTL change. In a rebuild from RTL they
belong to the scan stage: the scan swap (``flow/common/scan_swap.tcl``, sourced by the level's
``flow/palani_bp/scan_swap.tcl``) and the stitching after the first global placement
(``flow/palani_bp/place.tcl``), which today connects each chain's last flop straight to its
port. In this ECO they are added to the routed top by ``flow/eco_outputs/outputs.tcl``, one AND
gate per bit ahead of the port's buffer with ``scan_en`` as its enable. Chains 0 to 4 end in the
top, and chains 5 to 20 end in the partitions, whose ``scan_out`` pins feed the top's ports
through these gates.

Releases 1.2 to 1.4
-------------------

``make lp-rtl`` copies ``rtl/`` and ``tb/`` to ``build/lp_rtl/src`` and applies, without fuzz and
in this order, ``outputs.patch`` and the three patches below, again whenever the content of a
patch or of those sources changes. The design descriptions ``designs/view_engine_lp.json`` and
``designs/palani_bp_lp.json`` take the changed files from that copy. Each patch begins with a
paragraph that says what it changes.

* ``sram_clock_enable.patch`` (release 1.2): a clock gate in each SRAM wrapper, so that an idle
  SRAM gets no clock edge.
* ``register_crossings.patch`` (release 1.3): each receiver of the register crossings holds its
  acknowledge at 0 in its own reset and takes no bundle from the first request after it, and the
  status sender keeps transferring through a core reset.
* ``crossing_reset_edge.patch`` (release 1.4): the configuration sender takes its bundle at the
  edge where its own reset makes a high request fall, so that the core never captures there a
  bundle taken before.

Both levels of release 1.4 are built from this copy; the partition's netlist and layout are
those of release 1.2, since none of its files changes.
