Palani-BP specification
=======================

Palani-BP is a motion-compensated cardiac backprojector. The CT
reconstruction accelerator that uses it holds sixteen copies. Each copy
receives detector windows, view matrices, weights and a displacement field on
its load stream, backprojects four views at once into tiles of 2,048 voxels,
and sends the summed tiles out on its voxel stream. It is built on the ASAP7
PDK with ``clk_core`` at 1.0667 GHz (period 0.9375 ns). That is an eighth of
the LPDDR5X-8533 transfer rate, so one 128-bit load beat a cycle carries one
x16 channel.

The design has two levels. The top, ``palani_bp``, sequences the tiles, warps
every voxel by a displacement blended between the two cardiac phases that
bracket the views in flight, broadcasts the warped position and accumulates
the results. It contains four placed copies of the hardened partition
``view_engine``, one for each view in flight. All four copies see the same
voxel in the same cycle and return their contributions after the same fixed
latency, and the top adds them in lockstep.

Ports, packets, ring registers and the bit-exact arithmetic are specified in
*Interface and behaviour* and are not repeated here. Figures marked as
estimates are the plan's. Measured figures are kept in the run records.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAMs
   * - top
     - ``palani_bp``
     - 1
     - 14,000
     - 4 x fakeram_256x64, 2 x fakeram_256x128
   * - partition
     - ``view_engine``
     - 4 (``u_engine_0`` to ``u_engine_3``)
     - 26,000 each
     - 8 x fakeram7_256x32 each

The block holds about 118,000 cells and 38 SRAMs. Each level has its own
sign-off configuration (``signoff/palani_bp.toml``,
``signoff/view_engine.toml``), which includes the locked limits of that
level. Constants common to both levels are in the package ``bp_pkg``.
``ENGINE_CYCLES_PER_VOXEL`` is the main area lever. It is planned at 2, and 3
is accepted. The block makes 4 / ``ENGINE_CYCLES_PER_VOXEL`` voxel-view
updates a cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - clocks
   * - ``clk_core``
     - 0.9375 ns
     - 10 ns
     - everything except the ring node
   * - ``clk_ring``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns
     - the ring node and the ring registers

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect of this reset alone
   * - ``rst_core_n``
     - ``clk_core``
     - the load and voxel streams stop, all tiles, passes and buffers are
       forgotten, and the load stream resynchronizes on a TILE
   * - ``rst_ring_n``
     - ``clk_ring``
     - the ring node forwards frames without executing or counting them, and
       the ring registers return to their defaults

Both resets are active low and asynchronous at the ports. Each passes a
two-stage synchronizer clocked by its own domain, and the synchronizer output
drives synchronous resets. Control state, valid bits and counters are reset.
Datapath registers are not. The partition's ``rst_n`` is a registered copy of
the top's synchronized core reset. A reset of one domain leaves the other
running, and no port accepts a transfer while the logic behind it is in reset.
The full behaviour of each reset is given in *Interface and behaviour*,
section "Clocks and resets".

No control output is unknown once a reset has passed its synchronizer.
``load_ready``, ``vox_valid`` and ``vox_last`` are forced low by the
synchronized core reset itself, not by the registers that it clears (in the
RTL, ``vox_valid = out_valid & rst_n`` and ``vox_last = out_last & rst_n``).
All three are therefore low from the same ``clk_core`` edge, the second that
samples ``rst_core_n`` low, also after power-up. Every ``scan_out`` bit is 0
while ``scan_en`` is 0, in and out of reset (see section "Scan").

The configuration crosses from the ring domain to the core, and status and
counters cross back, each as a held bundle qualified by a toggle handshake.
The status keeps crossing while the core is in reset, and the configuration
stops while the ring is in reset. What each side sees during and after a
reset is given in *Interface and behaviour*, section "Register crossings".
Every crossing and every asynchronous input is bounded by ``set_max_delay``
of one ``clk_core`` period or less.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
   * - ``func``
     - as above
     - 0
   * - ``shift``
     - both at 100 MHz from one tester timeset
     - timed as an input

In shift mode both clocks come from one tester timeset, so their edges keep
a fixed phase. Shift mode times ``scan_en`` with its shift budget against
``clk_core`` into the registers of both clocks, so its buffer tree to the
scan flops, the clock gates' test enables, the ``scan_out`` gates and the
partitions' pins is checked at the slow and fast corners. The handshakes'
requests, acknowledges and bundles keep their bound of one ``clk_core``
period there too, since the tester may set either phase. Each
``scan_out`` bit is its chain's last flop gated by ``scan_en``, so the path
from the ``scan_en`` port to a ``scan_out`` port passes no register, and its
two budgets of 5,000 ps fill the shift period. The tester changes
``scan_en`` at least one shift period before it strobes ``scan_out``
(*Interface and behaviour*, section "Top-level ports"), so that path has two periods
and is the only multicycle path. At the top alone the partitions' views
carry no timing arc for their ``scan_en`` pin, which is written in
functional mode, so flat timing checks ``scan_en`` into the partitions.

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - use
   * - SS
     - 0.63 V
     - 100 C
     - setup
   * - FF
     - 0.77 V
     - 0 C
     - hold
   * - TT
     - 0.70 V
     - 25 C
     - power and IR drop
   * - SS with raised wire capacitance
     - 0.63 V
     - 100 C
     - setup repair in the first closure, used by the flow only

Both modes are timed at SS and FF with 5% OCV, 30 ps of setup uncertainty and
8 ps of hold uncertainty, at each level and flat.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``load_ingress``
     - skid buffer, header decode, routing of payload beats to the SRAMs and
       engines, buffer-free checks, resynchronization after a core reset
   * - ``tile_sequencer``
     - tile and pass state, buffer and slot ownership, voxel issue (one voxel
       every ``ENGINE_CYCLES_PER_VOXEL`` cycles), output credits
   * - ``ctrl_fetch``
     - reads the four (y, z) neighbours of each lattice point along the row
       from the slot's phase A and phase B SRAMs in the same cycle, and blends
       the two phases
   * - ``disp_interp``
     - interpolates in y and z once for each lattice point, steps along the
       row in x by a constant increment, and adds the displacement to the
       voxel coordinate
   * - ``pos_broadcast``
     - registered fan-out of the warped position to the four engines
   * - ``contrib_sum``
     - adds the four engine contributions
   * - ``voxel_accum``
     - read-modify-write of the accumulators, four voxels a word, and the
       16-beat output FIFO
   * - ``vox_egress``
     - voxel stream
   * - ``ring_node``
     - 8-bit ring node and the ring-domain registers
   * - ``ring_sync``
     - configuration and status crossings

Voxels flow from the tile sequencer through ``ctrl_fetch``, ``disp_interp`` and
``pos_broadcast`` into the engines, and from the engines through
``contrib_sum`` and ``voxel_accum`` to ``vox_egress``. The engines never
stall. Voxel issue in the tile sequencer is therefore the only flow control,
and a pass issues only when its buffers, its control-point slot and, for the
last pass of a tile, its output credits are ready.

Partition pipeline
------------------

Every partition input except ``clk_core`` and ``scan_en`` is registered next
to its pin, and every output comes from a register. The top drives and
captures each of these pins from its own register. ``scan_en`` is buffered
straight to the scan and clock-gate test pins and is timed in shift mode,
because a registered ``scan_en`` would itself sit in a chain and stop the
shift.

.. list-table::
   :header-rows: 1

   * - stage group
     - cycles at 2 a voxel
     - cycles at 3 a voxel
   * - input register
     - 1
     - 1
   * - projection u' v' w' = P [x y z 1], multipliers reused over
       ``ENGINE_CYCLES_PER_VOXEL`` cycles
     - 6
     - 7
   * - depth reciprocal by normalization, a 256-entry table and one Newton
       step on operands of 18 bits at most
     - 7
     - 7
   * - u = u' r, v = v' r, window offset, bounds test, distance weight
       r\ :sup:`2`
     - 3
     - 3
   * - bank address increment and bank swap, into the registers that drive
       the SRAM pins
     - 2
     - 2
   * - SRAM read and output register
     - 2
     - 2
   * - 2x2 gather by parity
     - 1
     - 1
   * - bilinear interpolation
     - 4
     - 4
   * - gating weight x distance weight x sample
     - 3
     - 3
   * - output register
     - 1
     - 1
   * - ``ENGINE_LATENCY``
     - 30
     - 31

The latency must not exceed 34 cycles and must be identical in every copy,
because the top sums the four contributions in lockstep. The bank address is
formed in the cycle that launches the read, so its increment and bank swap get
two stages of their own ahead of the SRAM pins.

The window store has two buffers of four banks. The banks of a buffer are
selected by row parity and column-pair parity, and a bank word holds the two
samples of one column pair. The four banks of a buffer therefore deliver the
2x2 gather in one read for every row and column parity. Reads use the buffer
named by ``pos_buf`` and loads use the other. A buffer, window and view
parameters together, is released for loading when the last voxel of its pass
has left the engine's output register, because the gating weight is used near
the end of the pipeline. The top derives that cycle from the fixed latency.

Memories
--------

.. list-table::
   :header-rows: 1

   * - unit
     - macro
     - count
     - outline (um)
     - contents and size
   * - ``view_engine`` window store
     - fakeram7_256x32
     - 8 a copy, 32 in all
     - 8.36 x 42
     - A buffer holds 16 rows x 128 columns = 2,048 samples, or 1,024 words
       of one column pair each. Four banks of 256 words hold one buffer, and
       two buffers take 8 macros.
   * - ``ctrl_fetch`` control points
     - fakeram_256x64
     - 4
     - 16.72 x 42
     - One lattice point a word. The {l, j, i} address has 1 + 3 + 4 = 8 bits,
       so a memory has 256 words. Two slots of two phases take 4. The phase A
       and phase B memories of a slot are read in the same cycle.
   * - ``voxel_accum`` accumulators
     - fakeram_256x128
     - 2
     - 16.72 x 84
     - 2,048 accumulators of 32 bits, four to a 128-bit word, make 512 words
       in two memories of 256.

The partition's SRAMs cover 2,809 um\ :sup:`2` and the top's 5,618 um\ :sup:`2`.
The macros have no write mask, so every write is a whole word. The kit's
simulation models OR each write into the old word. The project's simulation
models overwrite, which is what the silicon does. Read data appears in the
cycle after a read, and the SRAM wrappers hold chip enable low while
``scan_en`` is 1.

In release 1.2 each wrapper clocks its macro through one kit clock gate (an
ICG cell behind the ``clock_gate`` module), so that a macro receives a clock
edge only in a cycle whose chip enable is high. The gate's enable is the
wrapper's chip enable of that same cycle, which every parent drives from a
register (``ram_enable``, ``sram_enable``). The gate's test enable is tied
low, so no SRAM is clocked in scan shift. The macro's ``ce_in`` is driven as
in release 1.1, so a running clock sees the same pins. A stopped SRAM holds
its read data, where release 1.1's simulation model gave unknown data after
an edge with chip enable low. Read data is therefore qualified only in the
cycle after an enabled read edge, and no consumer may use it at any other
time. ``ctrl_fetch`` loads its words on every cycle and qualifies them later
by its read pipeline, which keeps to this rule.

A gate left open (its enable tied high) or left out behaves at the ports
exactly as release 1.1, so the testbench, the four-state run and equivalence
cannot see it. A simulation-only assertion in each wrapper requires that an
edge reaches the macro exactly in the cycles whose chip enable was high. The
netlists are flat, so the simulations of the routed netlists carry a check
bound to each macro's model instead (``tb/checks``), which reads the macro's
own pins: an edge with ``ce_in`` low fails, and so does ``ce_in`` falling
without an edge in the same time step. Neither is read by synthesis or by
either equivalence check.

The block has no memory self-test, as in release 1.1. A test access to an
SRAM must raise the wrapper's enable, which is also the gate's enable, since
chip enable alone no longer brings a clock edge.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - resource
     - demand
     - available
   * - engine issue
     - 2,048 voxels x 2 cycles
     - 4,096 cycles a pass (6,144 at 3 cycles a voxel)
   * - load stream
     - 1 + 4 x (1 + 4) + 4 x (1 + 256) = 1,049 beats a pass, or 1,307 with a
       TILE and a CTRL (1 + 257 more)
     - 4,096 beats a pass
   * - control-point SRAMs
     - 36 reads a row at spacing 4 (9 lattice points x 4 neighbours), 20 at
       spacing 8 and 12 at spacing 16
     - 64 cycles a row of 32 voxels
   * - accumulator SRAMs
     - one read and one write a word of four voxels
     - 8 cycles a word
   * - output FIFO
     - words between issue and acceptance
     - 16 credits, 128 cycles of issue

A pass uses the load stream for at most 32% of its cycles, so a source that
keeps one pass ahead hides every window reload under the running pass. The
first pass of a tile writes the accumulators without reading and the last
reads without writing. Every pass visits the words in the same order with the
same latency, so a word is always read for one pass before the next pass
writes it, also across tile boundaries.

During the last pass of a tile a word is issued only against a free credit,
and the credit returns when its beat is accepted. Sixteen credits cover
128 cycles of issue. The engine takes 30 of them, which leaves 98 cycles for
the top's own stages and the credit return before the credits can throttle
issue with ``vox_ready`` held high.

The block makes 2 voxel-view updates a cycle at 2 cycles a voxel and 1.33 at
3. The workload run must measure at least 95% of 4 /
``ENGINE_CYCLES_PER_VOXEL``, which is the specification's limit.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - ``clk_core`` period
     - 937.5
   * - setup uncertainty
     - 30
   * - RVT scan flop, clock to output (estimate)
     - about 105
   * - setup time and 5% OCV (estimate)
     - about 50
   * - logic and wire in one stage
     - about 750

Every stage is designed for about 750 ps of logic and wire at SS. A 16 x 16
multiplier with its final add fits in one stage. A wider multiplier takes two,
with partial-product reduction in the first and the carry-propagate add in
the second, because a 32 x 20 Booth multiplier with its 52-bit
carry-propagate add takes about 970 ps in RVT at SS (estimate). A 32-bit add
has a stage of its own.

The stream port budgets leave the block 937.5 - 375 - 30 = 532.5 ps on the
load stream and 937.5 - 420 - 30 = 487.5 ps on the voxel stream between the
port and its register. Partition pins are registered on both sides, and the
buses in the channel carry the same number of pipeline registers to every
copy.

Floorplan
---------

The partition outline follows from 52% starting utilization at 1.4:1. Its
eight SRAMs cover 2,809 um\ :sup:`2`, and its 26,000 cells are estimated at
about 3,100 um\ :sup:`2` after scan insertion (about 0.12 um\ :sup:`2` a
cell)::

    A = (2,809 + 3,100) / 0.52 = 11,360 um2
    w = sqrt(A / 1.4)          = 90 um
    h = 1.4 w                  = 126 um

A partition stands upright, and its height is three SRAM heights.

The four partitions form one 2 x 2 array against the east edge, 2 um from
it, with 12 um channels in both directions. The array is
2 x 90 + 12 = 192 um wide and 2 x 126 + 12 = 264 um tall. The monitor
keep-out (30 x 30 um) is centered 40% across and 60% up the top, and it must
lie west of the array with 4 um of clearance::

    0.4 W + 15 + 4 <= W - 2 - 192
    W >= 355 um
    H  = W / 1.3 = 273 um

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - top outline
     - 0 to 355
     - 0 to 273
   * - west strip
     - 0 to 161
     - 0 to 273
   * - partition array
     - 161 to 353
     - 4.5 to 268.5, centered
   * - keep-out (no cells, no M1 to M4 routing)
     - 127 to 157
     - 148.8 to 178.8

All top logic lies in the west strip. The load ingress and the
control-point SRAMs are placed near the west edge, the tile sequencer,
control-point fetch and interpolator in the middle, and the hub at the west
mouth of the horizontal channel. The hub holds the broadcast registers, the
load bus drivers, the capture of the four return buses and the clock root,
with the accumulators beside it. The keep-out sits just north-west of the hub,
so the buses between the interpolator and the hub bend around it. The strip
covers about 44,000 um\ :sup:`2` and the top's cells and SRAMs about
10,000 um\ :sup:`2` (estimate). The keep-out position and the channel rule set
the outline, not the top's logic.

The horizontal channel is the spine of the array. The broadcast, load and
return buses run along it from the hub, with their pipeline registers and
repeaters placed in the channel. The voxel stream leaves the accumulators and
runs east along the same channel to the east edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - load stream
   * - east
     - voxel stream
   * - north
     - register ring, ``clk_ring``, ``rst_ring_n``
   * - south
     - ``clk_core``, ``rst_core_n``, scan
   * - partition
     - west end of the edge that faces the horizontal channel

.. list-table::
   :header-rows: 1

   * - object
     - orientation
   * - partitions of the north row
     - R0
   * - partitions of the south row
     - MX, so their pins also face the channel
   * - SRAMs at both levels
     - R0 or MY only, pins facing the logic that uses them

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - power
   * - partition
     - M1 to M5
     - grid ending on M5 straps, which are its supply pins
   * - top
     - M1 to M7, crossing the partitions on M6 and M7
     - mesh on M8 and M9

Power grid and IR drop
----------------------

The power mesh of the top, on M8 and M9, is fed from flip-chip bumps over the
block, VDD and VSS each on a 50 um pitch. The analysis models each bump as the
area of M9 strap under its 16 um pad. The top connects its mesh to the M5
supply pins of each partition.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share of each rail
     - at TT (0.70 V)
   * - top
     - bumps to every top cell and partition supply pin
     - 2.0%
     - 14 mV
   * - partition
     - supply pins to its cells
     - 0.5%
     - 3.5 mV
   * - total
     -
     - 2.5%
     - 17.5 mV

A partition cell sees the drop in the top up to the partition pins plus the
drop inside the partition, so the two shares add up to the limit of 2.5% per
rail. The kit's figures give a block's own drop near 0.2% and most of the
drop in the top, which sets the split.

.. list-table::
   :header-rows: 1

   * - macro
     - power for IR
     - count
     - total
   * - fakeram7_256x32
     - 1.2 mW
     - 32
     - 38.4 mW
   * - fakeram_256x64
     - 2.0 mW
     - 4
     - 8.0 mW
   * - fakeram_256x128
     - 3.5 mW
     - 2
     - 7.0 mW

Clock trees and workload power
------------------------------

Workload power is signed off at TT on the testbench's workload run, with the
parasitics of the routed layout. Release 1.2 is a new implementation of both
levels that recovers power from release 1.1. Its RTL is the frozen RTL with
the functional change of release 1.1 and the SRAM clock enables of section
"Memories". It keeps the updated kit and the outlines, pins, SRAM and
partition places, keep-out, channels, routing layers and power grid of
release 1.1. It is built in ``build/lp`` and signed off by
``signoff/view_engine_lp.toml`` and ``signoff/palani_bp_lp.toml``.

.. list-table::
   :header-rows: 1

   * - target (release 1.2)
     - release 1.1
     - limit
   * - partition workload power (``power_mw``), on the copy whose SRAMs are
       enabled most on the workload
     - 48.6 mW
     - 43.7 mW
   * - top's own workload power, the whole top less its four partitions in
       the same run
     - 43.1 mW
     - 38.8 mW
   * - whole top (recorded only), from the four copies' own figures
     - 237.5 mW
     - 213.6 mW at most if both limits are met

Every other target of the specification holds as in release 1.1.

Sign-off charges each SRAM its Liberty clock-pin energy on every clock edge
that reaches the pin, from the workload's activity, and the ``macro_mw``
figure of the limits on top of it. With the clock running on every cycle, as
in release 1.1, that came to about 3.0 mW a macro, and the SRAMs took 33.6 mW
of each partition and 33.1 mW of the top's own power. The layout's own levers (the clock trees, hold cells, downsizing
and threshold voltage) gave about 1 mW at each level in the first build of
release 1.2, against cuts of 4.9 mW and 4.3 mW. Each SRAM is enabled on about
a fifth of the workload's cycles, so the gated clock removes about four
fifths of that clock energy, which meets both cuts.

The window banks of a copy are read while its view's voxels fall inside the
window, so the copies differ in SRAM activity. The partition's sign-off
takes its activity from one copy in the top's testbench, and that copy is the
one whose window banks are enabled most on the workload. The top's sign-off
adds that partition figure for each of the four copies, and the top's own
power takes exactly that sum back out, so it does not depend on the copies.
The whole top is recorded from the four copies' own figures, each from a
power run of the partition with its activity taken from that copy.

The enable path runs from the chip-enable register through the ``scan_en``
gating to the gate's enable pin, which is timed against the gate's own clock
arrival, earlier than the macro's by the gate's delay. If that path fails at
SS, the enable register is copied (same input, same reset) and the copy is
placed beside the gate.

Clock trees
~~~~~~~~~~~

At the top, ``clk_core`` enters at the south edge and runs on a trunk to the
root buffer at the hub, the west mouth of the horizontal channel. Below the
hub every clock gate is placed at the centroid of the registers that it
drives, and its subtree is built from there with leaf fanouts near the tree
builder's best and no chains of single-fanout buffers. Registers without a
gate are not delayed to the deepest gated branch beyond what timing needs.
Each SRAM's clock gate stands beside the macro's clock pin and drives it
alone. In the partition its clock input is a sink of the tree, and at the top
it is driven from the net that feeds the leaf buffer nearest the pin. The
gate is sized so that the slew at the macro's 25 fF clock pin stays within
50 ps at SS, and then sized up until the SRAM is clocked no later than the
mean of the registers. Each partition's ``clk_core`` pin is driven from the hub through a
driver, a repeater in the channel and delay buffers, set so that the
partition's registers stand where the boundary paths need them. The tree
stage chooses the offset by the slack of the partition's functional pins in
its timing views, and flat timing of the top with the partitions' netlists
judges it. The scan pins are left out of that choice, since they shift at
100 MHz.

The trunk from the port to the hub carries the clock insertion that the chip
sees (see *Interface and behaviour*, section "Clock insertion at the ports",
for the figures of the release). The trunk holds the mean latency of each
clock's port registers within 10 ps of release 1.1's at SS and at FF. The
top's registers all share it, so paths between them pay no derate for the
difference; each partition's driver takes the clock from the trunk ahead of
its delay cells or from the hub behind them, as the tree stage chooses for
the partition's boundary paths. The tree stage sets the trunk's delay cells
on the placement estimate, a whole cell at a time. The top's final stage then
measures the port registers on the routed and extracted layout and gives
each trunk delay cell the threshold voltage (same footprint and pins, so no
wire changes) that brings the earliest and latest register of every port
group, and each clock's mean, nearest release 1.1's.

The partition's tree is built the same way around its own eight gates (the
view parameter beats), from its ``clk_core`` pin.

A clock gate may be copied, one copy per cluster of its registers, only after
a netlist with copied gates has been proven equal to the RTL by sign-off's
equivalence check and by the project's own. Until then gates are moved, not
copied.

.. list-table::
   :header-rows: 1

   * - aim (project's own scripts)
     - release 1.1
     - release 1.2
   * - latency from the hub to the top's registers at SS
     - about 430 to 454 ps
     - at most 330 ps
   * - port registers' mean latency at SS and FF
     - see *Interface and behaviour*
     - release 1.1's within 10 ps
   * - hold delay cells at the top
     - 2,197
     - at most 1,500
   * - hold delay cells in each partition
     - 1,916
     - at most 1,000

After the tree the scan chains of both levels are stitched again by clock
branch. Each chain keeps its flops and its first and last flop, so its ports,
and its links follow the tree's leaves, so that neighbours share as much of
the clock path as they can and hold repair pads few links. The ``scan_out``
gates of section "Scan" are made by the top's placement stage, where the
chains are stitched to their ports.

Recovery and hold
~~~~~~~~~~~~~~~~~

A scripted stage on the routed database of each level moves cells to a
higher threshold voltage and downsizes them where the setup slack at SS and
at the flow's raised-capacitance corner (the updated kit's wire capacitance
raised by a further 10%) stays above a stated margin, then repairs hold at
FF and routes the changed nets again. Clock-network cells, the ``scan_en``
tree, port buffers and SRAMs are left alone. It reports the count of each
kind of change and the slack at every corner after the change.

The stage starts from the extracted routed layout, on which a few ends can
miss setup that the earlier stages timed on estimated wires. On the worst
path to each such end, the slowest cell moves to the next lower threshold
voltage, which keeps its footprint and wires, unless that takes hold at its
outputs under the hold margin. The same moves are made again after the
changed nets are routed. A slew or load limit that routing breaks, and that
no recovered cell explains, is repaired once as the flow repairs it and
routed.

The kit update's banned cells are left out of synthesis and of every layout
stage that picks a cell (placement repair, clock tree, hold repair,
recovery), and each stage reports their count, which must be zero.

Closure and the kit update
--------------------------

The first closure is done on the original kit, where xp33 cells are legal.
Setup is closed at SS and hold at FF, in both modes, at each level and flat.
SLVT must stay at or below 32% of cells at each level, before and after the
ECO.

The kit update arrives after freeze. It bans every xp33 cell and the AOI333
and OAI333 families in all Vts, and raises wire capacitance by 10% on M1 to M5
and 6% on M6 and M7, in both the layer RC and the extraction rules. The rise
lands on the displacement broadcast and the return buses, which are the long
nets around the keep-out. Of the 30 banned masters in each Vt only 6 have an
allowed cell of the same footprint. The ECO replaces the others by wider
cells or by two-cell equivalents, legalized in place.

The first closure prepares for that ECO as follows.

.. list-table::
   :header-rows: 1

   * - measure
     - plan
     - reason
   * - raised-capacitance corner
     - setup is also repaired at SS with the update's wire capacitance, in the
       flow only
     - the update then leaves little to repair
   * - SLVT share
     - near 25%
     - replacements may take SLVT to recover their speed and do not count
       against the 4%
   * - partition final utilization
     - near 70% at most
     - wider replacements fit in place
   * - banned cells
     - counted at each level in every closure run
     - sizes the ECO before the update arrives
   * - banned cells at the top
     - left out of the top from its first synthesis (dont-use), so the top's
       first closure holds none
     - the top's strip has room to spare, and its ECO then has nothing to
       replace

.. list-table::
   :header-rows: 1

   * - ECO limit (the specification's)
     - value
   * - banned instances after the ECO
     - 0
   * - instances resized or added, apart from the replacements
     - at most 4%
   * - macros, ports or partitions moved
     - none

Leaving the banned cells out of the top costs little. Synthesis of the top at
commit 43aff9f gave 20,376 cells and 3,158.8 um2 of standard-cell area with
them left out, against 20,918 cells (9,979 of them banned) and 3,152.5 um2
with them allowed, so the top pays 6.3 um2 (0.2%) of cell area. The partition
uses them as the kit allows, and the ECO replaces them there.

The RTL and scripts of the frozen design are not changed, so its database
can be rebuilt. The ECO is a script on that database with its own sign-off
configuration and the same limits.

Scan
----

The design uses full scan with muxed scan flops. Each clock domain has its own
chains, so no chain crosses clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - domain
   * - 0 to 3
     - top
     - ``clk_core``
   * - 4
     - top
     - ``clk_ring``
   * - 5 to 20
     - partitions, four each (``u_engine_n`` takes chains 5 + 4n to 8 + 4n)
     - ``clk_core``

In shift mode both clocks run at 100 MHz and ``scan_en`` is 1. Every clock
gate is a kit ICG cell behind the ``clock_gate`` wrapper, with its test enable
on ``scan_en``, so every gated register shifts. The SRAM wrappers hold chip
enable low while ``scan_en`` is 1. In release 1.2 their clock gates have the
test enable tied low, so no SRAM is clocked in shift, and the layout keeps that
tie. ``scan_en`` reaches every scan flop and every other clock gate through a
buffer tree and is not registered at the partition pins.

The last flop of a chain holds data and has no reset, so each ``scan_out``
port of the top is driven through an AND gate enabled by ``scan_en``, placed
ahead of the port's buffer. Chains 5 to 20 pass these gates from the
partitions' ``scan_out`` pins. In release 1.1 the gates and the reset gate
on ``vox_last`` were added to the kit update's routed top by a functional ECO,
and the RTL change was kept as a patch. Release 1.2 synthesizes the RTL with
that patch applied, and its top's placement stage makes the ``scan_out``
gates where the chains join their ports.
