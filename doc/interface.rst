Interface and behaviour
=======================

This chapter specifies what is seen at the ports of ``palani_bp`` and of its
partition ``view_engine``, and the arithmetic that relates them. The
testbench and the reference model are written from it. Every number that
verification needs is given here once.

Clocks and resets
-----------------

``clk_core`` runs at 1.0667 GHz (period 0.9375 ns) and clocks everything
except the ring node. ``clk_ring`` runs at 100 MHz and is asynchronous to
``clk_core``. ``rst_core_n`` and ``rst_ring_n`` are active low and
asynchronous at the ports. Each passes a two-stage synchronizer clocked by its
own domain, whose output drives synchronous resets in that domain.

Control state, valid bits and counters are reset. Datapath registers are not.

A core reset alone does the following.

* The reset takes effect when it has passed the two synchronizer stages, at
  the second ``clk_core`` edge that samples ``rst_core_n`` low, and ends at the
  second edge that samples it high. ``load_ready``, ``vox_valid`` and
  ``vox_last`` are low from the first of these edges until after the second,
  so no beat is taken or offered while the logic behind the ports is in reset.
  The synchronized reset forces all three low itself, so they are known from
  that edge on, also after power-up, and a last beat caught on the port by the
  reset loses ``vox_last`` at the same edge as ``vox_valid``. A beat accepted
  in the cycle before the reset takes effect is lost with the rest of the
  state.
* All tiles, passes, loaded buffers and control-point slots are forgotten. The
  accumulators and the output FIFO are emptied. A tile that was being sent out
  is cut short without ``vox_last``.
* The load stream resynchronizes as given in `Load stream recovery after a
  core reset`_.
* The core's copy of the configuration returns to the register defaults, and
  no tile starts until the core has captured a configuration from the ring
  domain. The first capture comes about one round trip after the reset ends,
  and at most two round trips after it when the reset was shorter than one
  round trip (see `Register crossings`_).
* The ring domain keeps running. From two round trips after the reset takes
  effect until the reset ends, its copy of ``STATUS``, ``TILES_DONE`` and
  ``OUTSIDE_COUNT`` reads the reset core's values.

A ring reset alone does the following.

* The ring node forwards every byte and decrements the hop count of every
  frame, but executes and counts nothing until it has seen one idle cycle on
  ``ring_in_valid`` after the reset has ended (see `Ring node`_).
* The ring registers return to their defaults. While the ring is in reset
  the core keeps its copy of the configuration, or takes the ``CONFIG`` that
  the ring held when its reset took effect (see `Register crossings`_), and
  it receives the defaults within one round trip after the reset ends. A
  tile that is running keeps the configuration sampled at its start.
* The ring's copy of ``STATUS``, ``TILES_DONE`` and ``OUTSIDE_COUNT`` returns
  to the defaults. Its first capture after the reset comes at most two round
  trips after the reset ends and holds values that the core held after the
  reset ended. A read in the first round trip after the reset therefore
  returns the default or a value that the core held in that round trip.

Clock insertion at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock insertion of the registers behind the ports is part of the
interface, because the chip balances its own tree against it and times the
paths of its fabric with it. The block has no register at a port pin, so each
figure is the clock latency from the ``clk_core`` or ``clk_ring`` port to the
clock pins of the registers within reach of a port group, on the extracted
routed top (``make DESIGN=palani_bp port-clocks``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - registers
     - release 1.1 at SS (ps)
     - release 1.1 at FF (ps)
   * - ``load_valid``, ``load_last``, ``load_data``
     - ``clk_core``
     - 134
     - 495.2 to 506.6
     - 268.5 to 274.2
   * - ``load_ready``
     - ``clk_core``
     - 14
     - 497.2 to 502.1
     - 270.3 to 274.5
   * - ``vox_ready``
     - ``clk_core``
     - 145
     - 498.4 to 540.0
     - 269.5 to 303.6
   * - ``vox_valid``, ``vox_last``, ``vox_data``
     - ``clk_core``
     - 131
     - 502.0 to 540.0
     - 274.5 to 303.6
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_ring``
     - 190
     - 183.5 to 186.6
     - 95.3 to 97.8
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_ring``
     - 9
     - 184.8 to 185.4
     - 95.7 to 96.3

In release 1.4 the mean latency over each clock's port registers, and the
earliest and latest register of every group, are within 10 ps of release
1.1's at SS and at FF; the furthest are the ``ring_out`` registers, 9.3 ps
earlier at SS. A chip that takes the 1.4 views in place of 1.1's keeps its
clock tree and re-times its fabric paths with the new views.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock
   * - rst_core_n
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - clk_ring
     - in
     - 1
     -
     - ring clock
   * - rst_ring_n
     - in
     - 1
     -
     - ring reset, active low, asynchronous
   * - load_valid
     - in
     - 1
     - clk_core
     - load beat valid
   * - load_ready
     - out
     - 1
     - clk_core
     - load beat accepted when valid and ready are both high
   * - load_last
     - in
     - 1
     - clk_core
     - final beat of a packet
   * - load_data
     - in
     - 128
     - clk_core
     - beat
   * - vox_valid
     - out
     - 1
     - clk_core
     - voxel beat valid, low in a core reset
   * - vox_ready
     - in
     - 1
     - clk_core
     - voxel beat accepted when valid and ready are both high
   * - vox_last
     - out
     - 1
     - clk_core
     - final beat of a tile, low from the same ``clk_core`` edge of a core reset
       as ``vox_valid``
   * - vox_data
     - out
     - 128
     - clk_core
     - four voxel accumulators
   * - ring_in_valid
     - in
     - 1
     - clk_ring
     - ring byte valid
   * - ring_in_data
     - in
     - 8
     - clk_ring
     - ring byte
   * - ring_out_valid
     - out
     - 1
     - clk_ring
     - forwarded ring byte valid
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - forwarded ring byte
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 21
     -
     - scan chain inputs
   * - scan_out
     - out
     - 21
     -
     - scan chain outputs, every bit 0 while ``scan_en`` is 0

In shift mode the tester changes ``scan_en`` at least one shift period before
it strobes ``scan_out``, since a ``scan_out`` bit follows ``scan_en`` without a
register between them.

Both streams follow the usual valid/ready rules. A source holds valid and the
beat's contents until the beat is accepted. ``vox_valid`` and the voxel beat
stay unchanged while ``vox_ready`` is low.

Load stream
-----------

Every packet is one header beat followed by a payload whose length is set by
the packet's type. ``load_last`` is high on the final beat of every packet.
Packets are taken strictly in order. The header's type is in
``load_data[3:0]``.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - payload beats
     - header fields
   * - 0
     - NOP
     - 0
     - none
   * - 1
     - TILE
     - 0
     - [15:8] pass count, [17:16] spacing code, [43:32] ox, [59:48] oy, [75:64] oz
   * - 2
     - CTRL
     - 256
     - [8] slot
   * - 3
     - GROUP
     - 0
     - [8] slot, [24:16] blend weight t
   * - 4
     - VIEW
     - 4
     - [9:8] engine
   * - 5
     - WINDOW
     - 256
     - [9:8] engine

A header beat that has to wait is itself accepted, and ``load_ready`` is then
low from the next cycle until the wait ends. ``load_ready`` is high in every
other cycle, from the first cycle after a core reset ends. Unused bits of
header and payload beats are ignored. A header of types 6 to 15 is taken as a
NOP and sets the framing error bit in ``STATUS``. The packet length comes from
the type alone. A beat whose ``load_last`` disagrees with that length sets the
framing error bit and is otherwise processed normally.

TILE
   Starts a tile. ``ox``, ``oy`` and ``oz`` are the tile origin in voxels,
   signed 12-bit. The pass count is 1 to 255, and 0 is taken as 1. The
   spacing code selects the control-grid spacing s: 0 for 4 voxels, 1 for 8,
   2 and 3 for 16. A TILE is held as the next tile until the current tile's
   last pass has issued. A second TILE arriving while one is already held
   waits with ``load_ready`` low.

CTRL
   Loads control-point slot ``slot``. Payload beat b (0 to 255) writes word b
   of the slot's phase A memory from ``load_data[63:0]`` and word b of its phase
   B memory from ``load_data[127:64]``. A slot is busy from the acceptance of a
   GROUP that names it until the control-point fetch of that pass has ended.
   A CTRL header for a busy slot is held with ``load_ready`` low until the slot
   is released by every pass that names it. A source must load a slot before
   the first GROUP that names it, and must not send a CTRL for the slot that
   the most recent GROUP names before that GROUP's pass has issued, because
   the CTRL would then wait for a pass that cannot run.

GROUP
   Opens the next pass. Passes are numbered from 0 after a core reset, and pass
   n uses engine buffer n mod 2. The pass's VIEW and WINDOW packets follow.
   ``t`` is 0 to 256, and larger values are taken as 256. A GROUP header whose
   buffer is still in use is held with ``load_ready`` low until the buffer is
   released. The buffer is released when the last voxel of the pass that used it
   has left every engine (``con_valid`` of its last voxel).

VIEW
   Loads the view parameters of engine ``engine`` into the buffer of the most
   recent GROUP. See `View parameters`_.

WINDOW
   Loads the window of engine ``engine`` into the buffer of the most recent
   GROUP. See `Window store`_.

A pass is complete when every engine has received both a VIEW and a WINDOW
since its GROUP. A source must complete each pass before it sends the next
GROUP, because a pass left incomplete never issues and the stream then
stalls. A packet that repeats one of them before the pass is complete
overwrites it. A VIEW or WINDOW that arrives when no pass is open (before the
first GROUP after the TILE that ends a recovery, or after the open pass is
complete) is consumed, discarded, and sets the framing error bit.

Passes belong to tiles in order. A pass has issued when its last voxel has
been issued. The first pass count passes after a TILE are
that tile's passes. A pass is issued when all of the following hold: its tile
is the current tile, it is complete, every earlier pass has issued, and its
slot has been loaded. The current tile starts when the previous tile's last
pass has issued, ``CONFIG.run`` is 1 and a configuration has been captured
since the core reset. The configuration is sampled at that start. During the
last pass of a tile, voxel issue also waits for output credits (see `Voxel
stream`_).

Two passes can be loaded or running at once, one in each buffer. A pass loads
1,049 beats (1 + 4 x 5 + 4 x 257), and 1,307 when it brings a TILE and a
CTRL. At ``ENGINE_CYCLES_PER_VOXEL`` = 2 a pass runs 4,096 cycles, so a source
that keeps one pass ahead never stalls the engines.

Load stream recovery after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, the one at power-up included, the load ingress discards
beats up to and including the first beat with ``load_last`` high, and then
discards whole packets until a TILE header, which it takes. Discarded beats set
no status bit. A source that sees a core reset finishes any
packet it had started, sends a NOP, and restarts at a TILE. The NOP is
needed because the source cannot know whether the block saw the reset before
or after its last packet ended.

Voxel stream
------------

The last pass of a tile sends the tile's 2,048 accumulators as 512 beats,
``vox_last`` high on the last. Beat w (0 to 511) carries voxels 4w to 4w+3 in
raster order, voxel 4w in ``vox_data[31:0]``. Each field is the accumulator
shifted right arithmetically by ``CONFIG.out_shift`` as sampled at the start
of the tile.

Beats pass a 16-word output FIFO. The tile sequencer issues the first voxel
of each word of a last pass only when a credit is free, and the credit
returns when the beat is accepted. With ``vox_ready`` held high the stream
never throttles the engines.

After a core reset the stream may have been cut in the middle of a tile. A
receiver keeps the last 512 beats ending at a beat with ``vox_last`` high.

Ring
----

The ring is an 8-bit daisy chain clocked by ``clk_ring``. A frame is a run of
consecutive bytes with ``ring_in_valid`` high. Frames are separated by at
least one idle cycle. A frame has six bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - hop count
   * - 1
     - [7] write, [6] done, [5:0] register index
   * - 2 to 5
     - data[7:0], data[15:8], data[23:16], data[31:24]

Ring node
~~~~~~~~~

The node forwards every byte one ``clk_ring`` cycle later on
``ring_out_valid`` and ``ring_out_data``. In every state, reset included, it
forwards byte 0 of every frame decremented by one, wrapping from 0 to 255.
A frame with the done bit set is otherwise forwarded unchanged.

Out of reset, a node whose received byte 0 is 0 and whose done bit is clear
is the target. It forwards byte 1 with done set. For a read it replaces
bytes 2 to 5 with the register value as it stood when byte 1 arrived. For a
write it forwards the data unchanged and writes the register in the cycle
after the sixth byte, provided that ``ring_in_valid`` is then low.

A frame of other than six bytes is executed nowhere. A target node cannot
know the length before byte 1 has left, so a cut frame may carry its done bit
and, for a read, the bytes of read data that it still reached. No write
commits, and every node that decodes the frame counts it in ``RING_ERRORS``.
Every frame that a node decodes is counted in ``RING_FRAMES``. Both counters
count a frame in the cycle after it ends.

During a ring reset the node executes and counts nothing, so a frame meant for
it returns with done clear, and no other node executes it because its hop
count has passed 0. A frame that a ring reset cuts is executed up to the edge
at which the reset takes effect. Its later bytes pass unchanged, and it is not
counted. The node decodes nothing until it has seen one idle cycle after the
reset has ended. A frame whose byte 0 arrives before that idle cycle, in the
reset or after it, is ignored for its whole length. A frame that the node
ignores this way is neither executed nor counted.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - contents
   * - 0
     - ID
     - read
     - 0x5042_0100
     - block identifier
   * - 1
     - CONFIG
     - read, write
     - 0x0000_0001
     - [0] run, [1] clear_status, [11:8] out_shift
   * - 2
     - SCRATCH
     - read, write
     - 0
     - no function
   * - 3
     - STATUS
     - read
     - 0
     - [0] busy, [1] framing error, [2] saturated, [3] configured
   * - 4
     - TILES_DONE
     - read
     - 0
     - tiles whose last beat has been accepted, wrapping
   * - 5
     - OUTSIDE_COUNT
     - read
     - 0
     - voxel-view updates with ``con_outside``, saturating
   * - 6
     - RING_FRAMES
     - read
     - 0
     - frames decoded, wrapping
   * - 7
     - RING_ERRORS
     - read
     - 0
     - decoded frames of other than six bytes, wrapping

CONFIG bits other than those listed read 0. Other indices read 0 and ignore
writes. A write to a read-only register is
ignored. In both cases the frame is executed and returns with done set.

``busy`` is 1 while a tile is current or held, or a pass is open, complete,
running or not yet released. Beats still in the output FIFO do not count.
``framing error`` and ``saturated`` are sticky and read 0 while
``CONFIG.clear_status`` is 1. To clear them in the core, ``clear_status`` must
stay 1 for at least one round trip of the crossing (see `Register
crossings`_). ``TILES_DONE`` counts in the cycle after a tile's last beat is
accepted. ``configured`` is 1 once the core has captured a configuration
since its reset. ``TILES_DONE``, ``OUTSIDE_COUNT`` and ``STATUS`` are core
registers, read through the ring domain's copy.

Register crossings
~~~~~~~~~~~~~~~~~~

The ring-to-core crossing carries ``CONFIG`` as a held bundle qualified by a
toggle handshake, and the core-to-ring crossing carries ``STATUS``,
``TILES_DONE`` and ``OUTSIDE_COUNT`` the same way. Each sender captures its
bundle and toggles its request whenever the acknowledge it has synchronized
equals its request. Each receiver takes the bundle and toggles its acknowledge
whenever the request it has synchronized differs from its acknowledge. A
round trip is two synchronizer edges and one register edge in each domain,
at most three ``clk_ring`` and three ``clk_core`` cycles (32.8 ns). A change
waits up to one round trip for the sender's next transfer, which reaches the
core within three ``clk_core`` cycles and the ring within three ``clk_ring``
cycles. The core's copy of ``CONFIG`` therefore follows the ring within one
round trip, and the ring's copy of the core registers follows the core within
two.

A receiver holds its acknowledge low and its copy at the register defaults
while its own side is in reset. It acknowledges the first request after the
reset without taking the bundle, and takes the bundle of the next request.
The status sender keeps transferring while the core is in reset, with the
core registers at their reset values. The configuration sender stops while
the ring is in reset, with its request low. A ring reset that finds the
request high makes it fall, which the core takes as a transfer, and the
sender takes its bundle at that edge. While the ring is in reset the core
can therefore still capture the last bundle that the sender took, which holds
the ``CONFIG`` of the sender's last transfer or of the edge where its reset
took effect, and nothing newer until the ring's reset has ended.

When the two resets come close together, the first tile after a core reset
runs as follows. If the ring's reset takes effect after the core's reset has
ended, the tile runs with the ``CONFIG`` that the ring held at some moment
from the end of the core's reset to one round trip after it, or to the moment
the ring's reset takes effect if that comes first. A core whose reset ends
more than one ``clk_ring`` cycle and three ``clk_core`` cycles after the
ring's reset has taken effect captures nothing while the ring is in reset: it
starts no tile until its first capture, about one round trip after the ring's
reset ends, which brings the ``CONFIG`` that the ring holds then (the default
unless written since). Within that time either of the two may come: the
``CONFIG`` that the ring held when its reset took effect, or the one after
the ring's reset. After a core reset longer than one round trip, no tile
runs with a ``CONFIG`` that a ring write had replaced before the core's reset
ended.

Engine arithmetic
-----------------

Each engine backprojects one view. For each voxel it receives the warped
position, and it returns one contribution ``ENGINE_LATENCY`` cycles later.
Numbers below are two's complement integers, and ``>>>`` is an arithmetic
shift right (floor division by a power of two).

View parameters
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - VIEW beat
     - contents
   * - 0
     - [31:0] p00, [63:32] p01, [95:64] p02, [127:96] p03
   * - 1
     - p10 to p13, in the same places
   * - 2
     - p20 to p23, in the same places
   * - 3
     - [15:0] g, [31:16] u0, [47:32] v0

``p`` is the 3x4 projection matrix, signed 32-bit with 16 fraction bits. ``g``
is the gating weight, unsigned with 15 fraction bits (0x8000 is 1.0). ``u0``
and ``v0`` are the window origin on the detector (column and row), signed
16-bit integers.

Projection
~~~~~~~~~~

The position (x, y, z) is signed 20-bit with 8 fraction bits. For row i of
the matrix::

    a_i = p_i0 * x + p_i1 * y + p_i2 * z + (p_i3 << 8)     exact
    A_i = a_i >>> 8                                         16 fraction bits

U = A_0, V = A_1 and W = A_2 are the homogeneous column, row and depth.

Depth reciprocal
~~~~~~~~~~~~~~~~

If W <= 0 the voxel is outside. Otherwise let k be the position of the
leading one of W (0 for W = 1). The 18-bit mantissa M is W shifted so that its
leading one is bit 17: ``M = W << (17 - k)`` for k <= 17, ``M = W >> (k - 17)``
otherwise, discarding the bits shifted out. The table index is ``M[16:9]``.

The table holds, for index j from 0 to 255::

    T[j] = (2**27 + 513 + 2*j) div (1026 + 4*j)

which is 2**17 / (1 + (j + 0.5) / 256), rounded to nearest. One Newton step
follows::

    R0 = T[M[16:9]]
    P1 = (M * R0) >> 17
    C  = 2**18 - P1
    R1 = (R0 * C) >> 17

R1 approximates 2**34 / M. The real depth reciprocal is
R1 * 2**(-1 - k).

Detector coordinates
~~~~~~~~~~~~~~~~~~~~

U and V are scaled by the same exponent and saturated to signed 24-bit::

    Us = sat24(U >>> (k - 7))      for k >= 7
    Us = sat24(U << (7 - k))       for k < 7
    uq = (Us * R1) >>> 16          column, 8 fraction bits
    ul = uq - (u0 << 8)

and the same for V, v0 and ``vl``. The sample column is ``c = ul >>> 8``, its
fraction ``fu = ul[7:0]``, the row ``r = vl >>> 8`` and ``fv = vl[7:0]``. The
voxel is inside when W > 0, 0 <= c <= 126 and 0 <= r <= 14.

Sample gather and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s(row, col)`` is the signed 16-bit window sample. With s00 = s(r, c), s01 =
s(r, c+1), s10 = s(r+1, c) and s11 = s(r+1, c+1)::

    top = s00 * (256 - fu) + s01 * fu
    bot = s10 * (256 - fu) + s11 * fu
    B   = (top * (256 - fv) + bot * fv) >>> 8      8 fraction bits

Weights and contribution
~~~~~~~~~~~~~~~~~~~~~~~~

::

    S  = (R1 * R1) >> 18                          distance weight mantissa
    G  = (g * S) >> 15                            16 fraction bits
    Pr = B * G
    e  = 2*k - 16
    value = sat32(Pr >>> e)      for e >= 0
    value = sat32(Pr << (-e))    for e < 0

``value`` is the contribution with 8 fraction bits, which equals
sample x g / w'^2 when w' is the real depth. An outside voxel gives value 0
and ``con_outside`` high.

Window store
~~~~~~~~~~~~

The window holds 16 rows by 128 columns of signed 16-bit samples. Window row
r and column c are detector row v0 + r and column u0 + c. WINDOW beat b (0 to
255) carries rows 2i and 2i+1 by columns 4j to 4j+3, where i = b div 32 and
j = b mod 32::

    load_data[16*q +: 16]       = s(2i,     4j + q)     q = 0 to 3
    load_data[64 + 16*q +: 16]  = s(2i + 1, 4j + q)

The store has four banks a buffer, one for each row parity and column-pair
parity. Column pair p holds columns 2p and 2p+1. The bank of row parity a and
pair parity b holds, at word ``(row >> 1) * 32 + (p >> 1)``, the two samples of
pair p, the even column in bits [15:0]. Beat b writes word b of all four
banks.

Warped position
---------------

Tiles are 32 x 16 x 4 voxels, issued in raster order with x fastest. Voxel
(ix, iy, iz) of a tile with origin (ox, oy, oz) has the base position
((ox + ix) << 8, (oy + iy) << 8, (oz + iz) << 8), with 8 fraction bits.

The control grid of a tile has spacing s (log2 s = h) and lattice points at
tile-local multiples of s. A control point is a 64-bit word with dx in [20:0],
dy in [41:21] and dz in [62:42], each signed 21-bit with 8 fraction bits.
Lattice point (i, j, l) is at word ``{l[0], j[2:0], i[3:0]}`` of its slot's
phase A and phase B memories. For each component, with voxel lattice indices
i = ix >> h, j = iy >> h, l = iz >> h and fractions fx = ix mod s, fy = iy mod
s, fz = iz mod s::

    d(i, j, l)  = dA + ((t * (dB - dA)) >>> 8)
    e(i, l)     = d(i, j, l)  + ((fy * (d(i, j+1, l) - d(i, j, l))) >>> h)
    D(i)        = e(i, l)     + ((fz * (e(i, l+1) - e(i, l))) >>> h)
    disp        = D(i)        + ((fx * (D(i+1) - D(i))) >>> h)

where e(i, l+1) is formed like e(i, l) from the points at l + 1. Each
intermediate value lies between the two it is formed from, so it fits signed
21 bits. The warped position is the base position plus ``disp``, saturated to
signed 20 bits, for each axis.

Accumulation
------------

Each voxel's four contributions, one from each engine for the same voxel,
are added exactly. The first pass of a tile writes that sum, saturated to
signed 32 bits (``sat32(sum)``), into the voxel's accumulator. Every later
pass writes ``sat32(accumulator + sum)``. The last pass does not write back
but sends ``sat32(accumulator + sum)`` (``sat32(sum)`` when the tile has one
pass), shifted by ``out_shift``, on the voxel stream. Every sat32 of the
accumulation that clips its value, the last pass's included, sets the
``saturated`` status bit. The engines' own clamp of a contribution is not
reported. Each contribution with ``con_outside`` high adds 1 to
``OUTSIDE_COUNT``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - clk_core
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - ld_valid
     - in
     - 1
     - load beat for this engine
   * - ld_buf
     - in
     - 1
     - buffer to load
   * - ld_kind
     - in
     - 1
     - 0 VIEW beat, 1 WINDOW beat
   * - ld_index
     - in
     - 8
     - beat index within the packet's payload
   * - ld_data
     - in
     - 128
     - beat, shared by all four engines
   * - pos_valid
     - in
     - 1
     - voxel position valid
   * - pos_buf
     - in
     - 1
     - buffer of the voxel's pass
   * - pos_x, pos_y, pos_z
     - in
     - 20 each
     - warped position
   * - con_valid
     - out
     - 1
     - contribution valid
   * - con_outside
     - out
     - 1
     - the voxel's footprint is outside the window or its depth is not positive
   * - con_value
     - out
     - 32
     - contribution
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 4
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - scan chain outputs

Every input except ``clk_core`` and ``scan_en`` is registered next to its pin,
and every output comes straight from a register. When ``pos_valid`` is high in
cycle n, ``con_valid``, ``con_outside`` and ``con_value`` for that voxel are
valid in cycle n + ``ENGINE_LATENCY``, counting cycles at the partition's pins.
``ENGINE_LATENCY`` is 30 at ``ENGINE_CYCLES_PER_VOXEL`` = 2 and 31 at 3. It is
the same in every copy. ``pos_valid`` is high at most once in any
``ENGINE_CYCLES_PER_VOXEL`` consecutive cycles. The first position of a pass
reaches the pins at least 6 cycles after the last load beat of its buffer. The top never loads the buffer
that a voxel in flight reads. If it did, the loaded word and the samples that
voxel reads would be undefined.

While ``scan_en`` is 1 the SRAM wrappers hold their chip enables low.
