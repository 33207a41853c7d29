Integration notes
=================

``palani_bp`` is delivered as a hard block, 355 x 273 um in the plan, and the
accelerator places sixteen copies. Each copy takes its own load stream at the
rate of one x16 LPDDR5X-8533 channel, returns finished tiles on its voxel
stream, and is one node of the chip's register ring. The block has its own
power mesh on M8 and M9, fed from bumps over it. Its ports and their behaviour
are specified in *Interface and behaviour*, and its structure in *Palani-BP
specification*.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget outside the block
   * - load stream (``load_valid``, ``load_ready``, ``load_last``,
       ``load_data``)
     - west
     - ``clk_core``
     - 375 ps in, 375 ps out
   * - voxel stream (``vox_valid``, ``vox_ready``, ``vox_last``,
       ``vox_data``)
     - east
     - ``clk_core``
     - 420 ps out, 420 ps in
   * - register ring (``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``)
     - north
     - ``clk_ring``
     - 5 ns in, 5 ns out
   * - ring clock and reset (``clk_ring``, ``rst_ring_n``)
     - north
     -
     - reset asynchronous
   * - core clock and reset (``clk_core``, ``rst_core_n``)
     - south
     -
     - reset asynchronous
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - south
     - both, in shift mode
     - 5 ns in, 5 ns out

A budget is the part of the clock period that the chip may use outside the
block, and it applies to both directions of an interface. An input may
arrive up to its budget after the clock edge at the block, and an output
leaves its budget for the path to the receiving register. The block is timed
with a BUFx4_ASAP7_75t_R driving every input, clocks included, 5 fF on each
stream output and 10 fF on each ring and scan output, and 30 ps setup and
8 ps hold uncertainty on each clock. ``scan_en`` must be held at 0 in
functional mode.

Clocks and resets
-----------------

``clk_core`` runs at 1.0667 GHz and ``clk_ring`` at 100 MHz, with no phase
relation between them. In shift mode both run at 100 MHz, and from release
1.3 on the tester drives them from one timeset, so that their phase is fixed.

``rst_core_n`` and ``rst_ring_n`` are active low and may be asserted and
released at any time relative to their clocks. The chip needs no synchronizer
of its own, because the release is synchronized inside the block by two
stages in each domain. The clock must run while its reset is
asserted, because the resets inside the block are synchronous.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - reset
   * - ``load_*``, ``vox_*``
     - ``clk_core``
     - ``rst_core_n``
   * - ``ring_*``
     - ``clk_ring``
     - ``rst_ring_n``
   * - ``scan_*``
     - both, in shift mode only
     -

Each reset may be used alone, and the other domain keeps running. A core reset
stops both streams, forgets all loaded work and cuts short any tile being sent.
A ring reset leaves the node forwarding frames for the rest of the ring, so
one copy can be reset without stopping the ring. The exact behaviour is given
in *Interface and behaviour*, section "Clocks and resets".

Load stream
-----------

The source must keep to these rules.

* Packets are sent in order. A tile is a TILE followed by its passes, and a
  pass is a GROUP followed by a VIEW and a WINDOW for each of the four
  engines.
* A control-point slot is loaded with a CTRL before the first GROUP that
  names it.
* A CTRL is never sent for the slot named by the most recent GROUP before the
  pass of that GROUP has issued. The CTRL would wait for a pass that cannot
  run, and the stream would stop.
* After a core reset the source finishes any packet it had started, sends a
  NOP, and restarts at a TILE. The NOP is needed because the source cannot
  tell whether the block saw the reset before or after its last packet ended.

A source that keeps one pass ahead of the engines never stalls them.

Voxel stream
------------

A tile arrives as 512 beats, the last with ``vox_last`` high. A core reset can
cut a tile short without ``vox_last``, so the receiver keeps the last 512
beats ending at a beat with ``vox_last`` high and discards anything before
them. With ``vox_ready`` held high the block runs at full rate.

Register ring
-------------

The sixteen copies and the ring master form one daisy chain, with
``ring_out_valid`` and ``ring_out_data`` of each copy driving ``ring_in_valid``
and ``ring_in_data`` of the next. Byte 0 of a frame is the hop count, and 0
addresses the first copy after the master. Every copy decrements the hop count
of every frame, in every state, so a frame returns to the master with its hop
count reduced by 16 (modulo 256). Each copy adds one ``clk_ring`` cycle.

Frames must be separated by at least one idle cycle, and a copy ignores frames
after its own ring reset until it has seen one. The master checks the done
bit of every returned frame and retries a frame that returns with done clear,
which happens when its target was in reset. A write takes effect only after
its sixth byte, so a cut frame changes nothing and is counted in
``RING_ERRORS`` by every copy it reaches.

Power and bumps
---------------

VDD and VSS bumps are placed over the whole block, each on a 50 um pitch, and
land on the block mesh on M8 and M9. The static IR limit is 2.5% per rail from
the bumps to the cells, of which 2.0% is used in the top and 0.5% in the
partitions. Drop in the package and bumps is outside this limit. The block
power at TT is computed from the activity of the workload run and is kept in
the run records.

The chip's thermal and process monitor is placed in the keep-out of the
block, a 30 x 30 um square at x = 127 to 157 um and y = 148.8 to 178.8 um
from the lower-left corner of the block in R0. The block puts no cells and
no M1 to M4 routing there. Its M5 to M7 wiring and its power mesh may pass
over the monitor.

Hand-off views
--------------

``make handoff`` gathers the sets below, each in its own folder of ``build/handoff/`` with a
``MANIFEST.tsv`` that lists every file with its role, size, SHA-256 digest and source in the
build. ``scripts/handoff.py`` writes them and stops on a missing or empty view.

.. list-table::
   :header-rows: 1

   * - folder
     - level
     - kit
   * - ``installed/view_engine``
     - the partition as frozen
     - ASAP7 as installed
   * - ``installed/palani_bp``
     - the top as frozen, on the partition above
     - ASAP7 as installed
   * - ``updated/view_engine``
     - the partition after the kit update's ECO
     - ASAP7 with the kit update (``make kit``)
   * - ``updated/palani_bp``
     - the top after the kit update's ECO, on the ECO'd partition (release 1.0)
     - ASAP7 with the kit update
   * - ``outputs/palani_bp``
     - the top after the functional ECO at its outputs, on the ECO'd partition (release 1.1)
     - ASAP7 with the kit update
   * - ``lp/view_engine``
     - the partition of release 1.2, which releases 1.3 and 1.4 keep (``make lp-handoff``)
     - ASAP7 with the kit update
   * - ``lp/palani_bp``
     - the top of release 1.4, on that partition (``make lp-handoff``)
     - ASAP7 with the kit update

The chip is to take ``lp/palani_bp`` with ``lp/view_engine`` (release 1.1: ``outputs/palani_bp``
with ``updated/view_engine``). Each set holds:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - what it is for
   * - GDS
     - ``DESIGN.gds``
     - the layout for the chip's merge and its DRC and LVS. The top's holds the four partitions.
       The SRAMs are abstract (fakeram) and have no layout
   * - DEF
     - ``DESIGN.def``
     - the routed layout, for the chip's extraction and power analysis
   * - LEF
     - ``DESIGN.lef``
     - the abstract for the chip's floorplan and routing: outline, pins, obstructions and the
       supply pins
   * - netlist
     - ``DESIGN.v``
     - Verilog with the stitched scan chains, for the chip's gate-level simulation,
       equivalence and pattern generation. Tap and fill cells are left out
   * - Liberty
     - ``DESIGN_ss.lib``, ``DESIGN_tt.lib``, ``DESIGN_ff.lib``
     - timing models of the functional mode at SS, TT and FF, each written in a session of its
       own with no driving cell on the inputs, for the chip's timing
   * - SPEF
     - ``DESIGN.spef``
     - parasitics extracted with the kit's rules, for timing with the netlist. The kit has one
       set of extraction rules, which serves the slow and the fast corner
   * - SDC
     - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``
     - the level's constraints in each mode, each the file that the level's sign-off
       configuration reads for that mode (the manifest names it). They source the sign-off
       machine's ``sdc.tcl`` for the budget helpers

The partition: view_engine
--------------------------

The top places four copies of ``view_engine`` in a 2 x 2 array; the north row is in R0 and the
south row is mirrored (FS). A copy is 97.254 x 135.270 um.

* Port budgets. In functional mode every input is registered beside its pin and every output
  comes from a register, so the partition keeps half of the period (468.75 ps) inside on each
  side; the flow's constraints give the top 55% of the period outside. Inputs are timed with a
  BUFx4_ASAP7_75t_R driver and outputs with 10 fF. In shift mode each side has 5 ns.
* Clock entry. ``clk_core`` enters at x = 43.0 um on the partition's south edge, on M3 like
  the other pins. The insertion delay from the pin to the registers, as the timing
  views give it at an input slew of 20 ps, is 258 to 289 ps at SS, 185 to 208 ps at TT and
  144 to 162 ps at FF (views of the frozen partition). The top's tree places each partition's
  registers 40 ps before the mean arrival of the top's own at SS.
* Supply. VDD and VSS are the partition's M5 straps, 0.312 um wide and 36 a rail, every
  2.7 um across the width and the full height of the core. The top reaches them from its M6 straps. The
  partition's share of the static drop is 0.5% a rail, of the specification's 2.5%.
* Scan. Four chains of 1,142 to 1,143 flops on ``scan_in[3:0]`` and ``scan_out[3:0]``, shifted
  with ``scan_en`` high. The top links them as its chains 5 to 20.
* Routing over the partition. The abstract obstructs the partition's own shapes on M1 to M5
  one by one, and the top routes signals and lays its M5 straps over the copies through the
  gaps. A later change inside the partition must keep clear of those shapes: the kit update's
  ECO reads them from the frozen top and routes around them (``flow/eco/keepout.tcl``).

Kit update
----------

The ``updated`` sets are the frozen design after the kit update's ECO (see the run record
*Kit update ECO*). The update bans every xp33 cell and the AOI333 and OAI333 families and
raises wire capacitance by 10% on M1 to M5 and 6% on M6 and M7. No RTL changed, and no
macro, port, pin, partition or supply strap moved.

.. list-table:: ECO summary (clean run at 813dff7), slack in ps
   :header-rows: 1

   * - figure
     - view_engine
     - palani_bp
   * - banned cells replaced
     - 9,677, 1,731 of them by two cells
     - none held
   * - resized or added apart from the replacements (limit 4%)
     - 165 of 32,117 (0.51%)
     - 2 of 28,501 (0.01%)
   * - sign-off setup / hold, frozen on the installed kit
     - +73.1 / +9.8
     - +45.0 / +10.5
   * - sign-off setup / hold, ECO'd on the updated kit
     - +31.2 / +10.1
     - +42.9 / +12.0
   * - static drop VDD / VSS, ECO'd
     - 0.33% / 0.24% (share 0.5%)
     - 1.64% / 1.19% (share 2.0%)
   * - SLVT share, ECO'd (limit 32%)
     - 6.3%
     - 10.5%

Functional ECO at the outputs
-----------------------------

Release 1.1 changes two outputs of the top, by a functional ECO on the kit update's routed top
(see the run record *Functional ECO at the outputs*). The partitions are not touched: their
layout, netlist and views are those of ``updated/view_engine``.

.. list-table::
   :header-rows: 1

   * - port
     - release 1.0
     - release 1.1
   * - ``scan_out[20:0]``
     - the last flop of each chain, in every mode
     - the last flop of each chain while ``scan_en`` is 1, and 0 while it is 0
   * - ``vox_last``
     - low one ``clk_core`` edge after ``vox_valid`` in a core reset
     - low from the same edge as ``vox_valid``

In the routed top, an AND gate ahead of each ``scan_out`` port buffer takes ``scan_en`` from
the nearest net of its buffer tree, and a NOR gate ahead of the ``vox_last`` port buffer takes
the synchronized core reset from the net that gates ``vox_valid``. No cell, macro, partition,
pin or supply strap moved, and no port was added. The views change as follows.

* Liberty. In functional mode ``scan_out`` is now constant, so the timing views have no arc to
  any ``scan_out`` pin. ``vox_last`` keeps its arc from ``clk_core``. Shift-mode timing of
  ``scan_out`` is given by the shift SDC, as before.
* LEF. Pins and outline are unchanged. A few obstruction rectangles differ, where the 55
  rerouted nets now run.
* GDS, DEF, netlist and SPEF hold the 23 new cells and their wiring. The SDC files are
  unchanged.

The chip needs nothing beyond taking the new set. Patterns and chain lengths are unchanged,
since a gate is open throughout shift.

Scan
----

The block has 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. Their
assignment to domains and partitions is given in *Palani-BP specification*,
section "Scan". Chains shift at 100 MHz on both clocks with ``scan_en`` high.
The kit's scan flop has only an inverted output (QN), and each flop takes its
scan input from the QN of the flop before it, so a chain inverts once at every
flop. The pattern generator must be given the length and inversion of each
chain, which follow from the stitched netlist.

In release 1.0 each ``scan_out`` bit carries the last flop of its chain in functional mode. In
the four-state power-up run on the routed netlists (see the README), 19 of the 21 bits stayed
unknown through all 6,513 cycles, since their last flops hold data and have no reset, so with
that release the chip must not use ``scan_out`` outside test. From release 1.1 every bit is 0
while ``scan_en`` is 0 (*Interface and behaviour*, section "Top-level ports").

The clock gates pass the clock while ``scan_en`` is high. The SRAMs are not
in any chain and their chip enables are held low during shift. The block has
no memory built-in self-test.

Release 1.2
-----------

Release 1.2 implements both levels again on the updated kit for less workload power (run
records *Release 1.2 partition*, *Release 1.2 top* and *Release 1.2 SRAM clock enables*). Its
RTL adds one clock gate to each of the 38 SRAMs, enabled by the wrapper's chip enable, so that
an SRAM gets a clock edge only in the cycles that access it. Its views are in
``build/handoff/lp`` (``make lp-handoff``) and replace the ``outputs`` top and the ``updated``
partition. The chip changes nothing of its floorplan, routing or clock tree.

* LEF. Outline, pins (place, layer, shape, direction and use) and class are those of release
  1.1 at both levels, which ``make DESIGN=X lp-lef-compare`` shows against 1.1's abstract (0
  differences at both levels). Obstructions differ, since the routing inside changed. The
  floorplan comparison holds every pin, SRAM, partition, keep-out and channel of 1.1 in place
  (``make DESIGN=X lp-floorplan-compare``).
* Liberty, netlist, SPEF and GDS are new. The netlists have other cell and net names, and the
  chains keep their ports and lengths (4 chains of 1,142 and 1,143 flops in the partition, 21
  at the top), but their flop order follows the new clock tree, so scan patterns must be made
  again from the new netlist.
* SDC. The constraints are those of release 1.1.
* SRAM clocks. Each SRAM's clock stops in every cycle whose chip enable is low, and so in scan
  shift, where chip enable is held low and each gate's test enable is tied low. Read data is
  valid only in the cycle after an enabled read edge, and a stopped SRAM holds its last word.
  A memory test from outside must raise the wrapper's enable to get a clock edge (specification,
  section "Memories"). On the workload each window bank is clocked on 19.8% to 20.5% of the
  cycles.
* Clock insertion at the ports (``make DESIGN=palani_bp lp-port-clocks``, routed and
  extracted). The mean over each clock's port registers is within 10 ps of release 1.1 at SS
  and FF. Every group's earliest and latest register is too, except the latest ``load_ready``
  register, 13.6 ps later at SS and 11.2 ps later at FF:

  .. list-table::
     :header-rows: 1

     * - ports
       - 1.1 at SS (ps)
       - 1.2 at SS (ps)
       - 1.1 at FF (ps)
       - 1.2 at FF (ps)
     * - ``load_valid``, ``load_last``, ``load_data``
       - 495.2 to 506.6
       - 496.8 to 510.2
       - 268.5 to 274.2
       - 273.1 to 279.0
     * - ``load_ready``
       - 497.2 to 502.1
       - 495.1 to 515.7
       - 270.3 to 274.5
       - 272.5 to 285.7
     * - ``vox_ready``
       - 498.4 to 540.0
       - 500.9 to 546.5
       - 269.5 to 303.6
       - 273.3 to 305.7
     * - ``vox_valid``, ``vox_last``, ``vox_data``
       - 502.0 to 540.0
       - 503.1 to 546.5
       - 274.5 to 303.6
       - 276.4 to 305.7
     * - ``ring_in_valid``, ``ring_in_data``
       - 183.5 to 186.6
       - 175.6 to 179.5
       - 95.3 to 97.8
       - 96.8 to 99.8
     * - ``ring_out_valid``, ``ring_out_data``
       - 184.8 to 185.4
       - 177.5 to 178.3
       - 95.7 to 96.3
       - 98.9 to 99.8

* Inside the top, the partitions' ``clk_core`` pins are reached at 306 to 314 ps at SS and 190
  to 201 ps at FF (tree stage), and the partition's own insertion is 301 to 321 ps at SS and
  163 to 179 ps at FF. The partitions' registers therefore stand about 45 ps after the top's,
  which flat timing includes.
* Power on the workload at TT, by sign-off: the partition draws 29.69 mW (1.1: 48.59 mW) and
  the whole top 146.96 mW (1.1: 237.52 mW), of which 28.20 mW is the top's own (1.1:
  43.17 mW), against goals of 43.7 and 38.8 mW. The static drop is 1.00% on VDD at the top
  and 0.19% in the partition, within the shares of 2.0% and 0.5%.
* Timing. Sign-off passes at both levels in both modes (top: setup +29.2 ps, hold +12.3 ps;
  partition: +56.5 and +8.2 ps), and flat timing across the hierarchy gives +20.1 ps setup and
  +12.9 ps hold in functional mode.

The chip re-times its fabric paths with the new Liberty views and the new netlist and SPEF,
and changes nothing else. The partition's views replace ``updated/view_engine`` only under the
1.2 top, since the 1.2 top's clock tree is balanced against them.


Release 1.3
-----------

Release 1.3 changes the top of release 1.2 in two ways, laid out once from synthesis (run record
*Release 1.3 register crossings and scan_en timing*). The partition is release 1.2's, and its
views are unchanged. Release 1.4's top replaces its views (section "Release 1.4").

* Register crossings. After a reset of one side, the receiving side's copy holds its reset
  value until it captures a bundle that the sender took after that reset. A ``CONFIG`` written
  over the ring while the core alone is in reset takes effect at the first tile after the
  reset, and the ring reads ``STATUS``, ``TILES_DONE`` and ``OUTSIDE_COUNT`` as the reset core
  holds them (*Interface and behaviour*, sections "Clocks and resets" and "Register
  crossings"). The first configuration after a core reset is captured about one round trip
  after the reset ends, where release 1.2 captured it at once.
* SDC. The functional constraints are those of release 1.2. The shift constraints
  (``constraints/palani_bp.lp.shift.sdc``) time ``scan_en`` like any other input, which
  assumes that the tester drives both clocks from one timeset in shift and changes ``scan_en``
  at least one shift period before it strobes ``scan_out``.
* LEF. Outline, pins and class are those of release 1.1 (``make DESIGN=palani_bp
  lp-lef-compare``: 0 differences), and the floorplan comparison holds every pin, SRAM,
  partition, keep-out and channel in place.
* Liberty, netlist, SPEF and GDS are new. The chains keep their ports and lengths, and their
  flop order is new, so scan patterns must be made again from the new netlist.
* Clock insertion at the ports (``make DESIGN=palani_bp lp-port-clocks``, routed and extracted).
  Every group's earliest and latest register is within 10 ps of release 1.1 at SS and FF, except
  the latest register of the voxel stream at FF, 12.0 ps earlier (291.6 against 303.6 ps). Each
  clock's mean is within 2.2 ps of 1.1 (tree stage). The chip re-times its fabric paths with the
  new views.
* Power on the workload at TT, by sign-off: the whole top 146.71 mW, of which 27.95 mW is the
  top's own, against the goal of 38.8 mW. The static drop is 1.00%.
* Timing. Sign-off passes in both modes: functional setup +31.0 ps and hold +10.6 ps, shift setup
  +751.6 ps with ``scan_en`` timed. Flat timing across the hierarchy gives +20.1 ps setup and
  +8.4 ps hold in functional mode, and +749.0 ps and +10.8 ps in shift mode.


Release 1.4
-----------

Release 1.4 changes the top of release 1.3 once more, laid out again from synthesis (run record
*Release 1.4 configuration sender's reset edge*), and mends the hand-off's SDC. The partition is
release 1.2's, and its views are unchanged. The top's views are in ``build/handoff/lp/palani_bp``
(``make lp-handoff``) and replace release 1.3's.

* Register crossings. A ring reset that finds the configuration sender's request high makes it
  fall, and the sender now takes its bundle at that edge, so that the core captures there the
  ``CONFIG`` that the ring held when its reset took effect. In releases 1.0 to 1.3 a ring reset
  that took effect just after a core reset ended could hand the first tile the ``CONFIG`` of
  before the core reset (design review R40). When the two resets come close together, the first
  tile runs as *Interface and behaviour*, section "Register crossings", states.
* SDC. The hand-off carries, for each mode, the file that the level's sign-off configuration
  reads, and the manifest names it: the top's ``palani_bp.shift.sdc`` is
  ``constraints/palani_bp.lp.shift.sdc``, which times ``scan_en``. Release 1.3's hand-off folder
  carried release 1.2's shift constraints under that name, which hold ``scan_en`` at 1 (R41);
  take the SDC from release 1.4's. The functional constraints are those of release 1.2.
* LEF. Outline, pins and class are those of release 1.1 (``make DESIGN=palani_bp
  lp-lef-compare``: 0 differences), and the floorplan comparison holds every pin, SRAM,
  partition, keep-out and channel in place.
* Liberty, netlist, SPEF and GDS are new, and so is the chains' flop order: scan patterns must be
  made again from the new netlist.
* Clock insertion at the ports (``make DESIGN=palani_bp lp-port-clocks``, routed and extracted).
  Every group's earliest and latest register is within 10 ps of release 1.1 at SS and FF; the
  furthest are the ``ring_out`` registers, 9.3 ps earlier at SS. The mean over the port registers
  is -4.9 ps (SS) and +1.9 ps (FF) from 1.1 on ``clk_core`` and -8.3 and -1.0 ps on ``clk_ring``.
  The final stage gives ``clk_core``'s trunk delay cell the SLVT threshold for this.
* Power on the workload at TT, by sign-off: 146.79 mW for the whole top, of which
  28.03 mW is the top's own, against the goal of 38.8 mW. The static drop is 1.00%.
* Timing. Sign-off passes in both modes: functional setup +30.1 ps and hold +14.8 ps, shift setup
  +737.5 ps with ``scan_en`` timed. Flat timing across the hierarchy gives +20.1 ps setup and
  +12.9 ps hold in functional mode, and +738.2 ps and +12.9 ps in shift mode.
