Release 1.3 register crossings and scan_en timing
=================================================

Release 1.3 changes the delivered top in two ways and lays it out once: its RTL mends the
register crossings after a reset of one side (``eco/register_crossings.patch``, applied by
``make lp-rtl`` after ``eco/sram_clock_enable.patch``), and its shift mode times ``scan_en``
(``constraints/palani_bp.lp.shift.sdc``, with the repair constraints
``constraints/palani_bp.lp.repair.sdc``). The top was built again from synthesis in
``build/lp/palani_bp`` with every stage and check of release 1.2. The partition is untouched:
``make DESIGN=view_engine lp-checks`` rebuilt it from the same sources, and its whole sign-off
run gave release 1.2's figures (29.690 mW, setup +56.5 ps, hold +8.2 ps).

Crossings after a reset of one side
-----------------------------------

In release 1.2 a ``CONFIG`` written while the core alone was in reset was missed by the first
tile after it, and through a core reset the ring read the status from before it (design review
R38). ``handshake_receiver`` held its acknowledge at 0 in reset and took whatever request was
pending when the reset ended. The ring's sender toggles only when the synchronized acknowledge
equals its request, so through the whole core reset it kept the bundle that it had captured
before the reset. When the reset ended the core captured that bundle, set ``configured`` on it
and started the tile with its ``run`` and ``out_shift``. The core's status sender was held idle
by the core reset, so the ring's copy kept the values from before it. After a long ring reset
the ring's status receiver took the bundle that the core had captured before that reset in the
same way.

The mend, in both crossings: a receiver holds its acknowledge at 0 and its copy at the defaults
while its own side is in reset, and acknowledges the first request after the reset without
taking the bundle. The sender answers that acknowledge with a fresh bundle, which the receiver
takes. The status sender (``SEND_IN_RESET``) keeps transferring through a core reset: its request
follows the inverted synchronized acknowledge, which equals toggling whenever the handshake is
idle, and is known as soon as the ring's acknowledge is, which the ring's own reset sets. The
configuration sender still stops in a ring reset, so no configuration newer than the last one
sent before the ring's reset reaches the core.

The patched testbench's model of the configuration handshake follows the new receiver, and four
cases drive the failures (``tb/README.rst``, section "Register crossings of release 1.3"). They
run alone and, since sign-off takes at most twelve runs (its design check refused a list of
sixteen), as part of ``core_reset`` and ``ring_reset``. Verilator, ``+period_ns=0.9375``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 RTL
     - release 1.3 RTL
   * - ``core_reset_config``
     - fails: the first tile after the core reset came out with ``out_shift`` 0, not 5
     - passes, 15,225 cycles
   * - ``core_reset_stop``
     - fails: a tile started after the core reset while ``CONFIG.run`` was 0
     - passes, 17,827 cycles
   * - ``core_reset_status``
     - fails: ``STATUS`` reads 0xA 350 ns into the core reset, ``TILES_DONE`` 2 and
       ``OUTSIDE_COUNT`` 0xBC in every read
     - passes, 42 reads in the reset, 21,207 cycles
   * - ``ring_reset_counts``
     - fails: ``TILES_DONE`` reads 1 in the first round trip after the ring reset, where 0 or
       2 is expected
     - passes (reads 0), 14,958 cycles
   * - ``core_reset`` of the sign-off list
     - fails at 49,201.4 ns (``out_shift`` 0, not 5)
     - passes, 96,435 cycles
   * - ``ring_reset`` of the sign-off list
     - fails at 27,203.7 ns (``TILES_DONE`` 3 where 0 or 4 is expected)
     - passes, 29,748 cycles

The other ten runs of the list keep their cycle counts. A simulation of ``ring_sync`` alone with
the mended handshakes, a random ring clock phase and 400 resets of 1 to 200 cycles a seed gave
the figures of *Interface and behaviour*, section "Register crossings": after a core reset the
first configuration comes 22.5 to 31.9 ns after the reset ends (up to 60 ns after a reset
shorter than a round trip), and after a ring reset the ring's first capture 10 to 50 ns after
it. It also found what the mend does not give. After a reset shorter than a round trip the first
capture can hold a bundle taken up to two ``clk_core`` cycles before the reset ended. A ring reset
that takes effect within a round trip after a core reset ends can meet the core's first capture,
of the last bundle sent before the ring's reset. After a one-cycle ring reset the ring can take a
status bundle that changed 6 to 7 ns earlier, which the crossing's ``set_max_delay`` of one
``clk_core`` period covers.

scan_en in shift mode
---------------------

Release 1.2's shift constraints held ``scan_en`` at 1 and its functional ones at 0, and flat
timing read the same, so ``scan_en``'s tree had no check in any mode (design review R39). The new
shift constraints leave ``scan_en`` free and give it the shift budgets against both clocks, since
chain 4 and the ring's registers shift on ``clk_ring``. Each budget applies to its own clock's
registers, because ``scan_en`` changes only between shift and capture. Its path through each
``scan_out`` gate passes no register, and the two budgets of 5,000 ps fill the period, so that
path is timed to the second edge (specification, section "Clocks, resets and modes"). With
``scan_en`` free, the reset ports reach their synchronizers in shift mode, and sign-off's
crossings check listed both as unlisted there until their entry named shift mode too.

Sign-off's ``constrained`` check then refused the false paths between the clocks: a crossing must
keep a bound, and a bound of one ``clk_core`` period cannot hold a path that starts 5,000 ps into
the cycle. In shift both clocks come from one tester timeset with a fixed phase, so the shift
constraints now time ``scan_en`` with its ``clk_core`` budget into the registers of both clocks,
and only the handshakes' requests, acknowledges and bundles keep the crossing bound of 937.5 ps,
with hold left out. ``signoff run --only crossings,sdc,constrained,exceptions,slack,clocks,corners``
then passed (setup +31.0 ps, hold +10.6 ps).

Layout repair had a setup false path from ``scan_en``. It now times those paths on
``clk_core``'s period with five cycles less the functional budget (4,189 ps, where sign-off
leaves 4,970), on ``clk_ring``'s with the shift budget, and through the ``scan_out`` gates to the
second edge. Two first tries stopped at global route. A negative input delay in place of the
multicycle also moved the hold arrival, and hold repair padded 1,065 ends before setup stood at
-4,735 ps. Without the ``clk_ring`` budget, the paths into the ring's registers fell under the
crossing bound from ``clk_core`` to ``clk_ring`` (-400 ps).

DRC at a partition's edge
-------------------------

The first whole sign-off run of the rebuilt top failed DRC on one marker::

  fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (212.79, 139.53)

A top wire on M3 (``net2876``, between two repair buffers in the channel above ``u_engine_2``)
ended 18 nm beside the corner of M3 inside the partition, 0.33 um within its outline. The
partition's abstract merges its M3 into boxes, so the router kept side spacing to a box and could
not see the corners inside it. The top's final stage (``flow/lp/palani_bp/final.tcl``) now puts
an M3 keep-out of 80 nm square at each marker that it lists, routes the nets with an M3 shape there
again, requires a clean detailed route, and takes the keep-out out before fill. On this build it
rerouted ``net2876`` alone, and the next whole run passed DRC. Sign-off's deck reads 228 of the
top's 1,140 windows, so a marker of the same kind can stand in a window outside the sample; runs
with other seeds were started and stopped unfinished for time.

Sign-off and before and after
-----------------------------

``signoff run signoff/palani_bp_lp.toml --record`` on the working build at 03c3c44's sources gave
SIGNOFF PASS (``signoff/palani_bp_lp.txt``). Release 1.2 is the build signed off at 76f9532
(run record *Release 1.2 SRAM clock enables*).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 top
     - 1.3 top
   * - sign-off setup, hold (func)
     - +29.2, +12.3 ps
     - +31.0, +10.6 ps
   * - sign-off shift setup, hold
     - ``scan_en`` held at 1
     - +751.6, +10.6 ps, ``scan_en`` timed
   * - flat timing: func setup SS, hold FF; shift setup, hold
     - +20.1, +12.9, +736.3 ps
     - +20.1, +8.4, +749.0, +10.8 ps
   * - power: own, whole
     - 28.20, 146.96 mW
     - 27.95, 146.71 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 2.70, 4.83, 2.16 mW
     - 2.57, 4.89, 1.99 mW
   * - hold delay cells (aim 1,500)
     - 1,247
     - 1,396 (SI 118, D 675, other 603)
   * - static drop (sign-off)
     - 1.00%
     - 1.00%
   * - SLVT
     - 6.8%
     - 6.4%
   * - cells at synthesis, placed
     - 20,513, 30,607
     - 20,464, 28,593
   * - registers below the clock hub at SS (group means)
     - 311 to 336 ps
     - 272 to 294 ps
   * - ``scan_en`` tree
     - not timed
     - 452 buffers, 6,893 sinks

Port clock insertion against release 1.1 (``make DESIGN=palani_bp lp-port-clocks``, routed and
extracted): every group's earliest and latest register is within 10 ps at SS and FF except the
latest register of the voxel stream at FF, 12.0 ps earlier (291.6 against 303.6 ps); the latest
``load_ready`` register, which 1.2 put 13.6 ps late at SS, is now 7.4 ps late (509.5 against 502.1
ps). The tree stage puts each clock's port register mean within 2.2 ps of 1.1 at SS and FF
(``clk_core`` -1.0 and -2.2 ps, ``clk_ring`` -1.5 and +3.0 ps).

Not run for 1.3: the four copies' own power runs (the partition and its activity are 1.2's),
the clock buffer count of ``scripts/power_breakdown.py``, and a clean ``make signoff`` of all
seven configurations (see *Releases*).
