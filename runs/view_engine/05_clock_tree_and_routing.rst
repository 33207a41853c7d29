Clock tree and routing of view_engine
=====================================

The placed partition of *First placement of view_engine* was taken through
the clock tree, routing, fill, GDS and the views for the top. Repair after
the tree and at global route runs against SS, SS with the later kit's wire
capacitance (ss_cap) and FF, with 15 ps of setup margin and 8 ps of hold
margin. Threshold voltages stay as synthesis left them. The routed stages are
timed from extraction, and ss_cap reads the same extraction with every
capacitance raised by 10%, which holds for the partition's layers M1 to M5.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup ss_cap (ps)
     - hold FF (ps)
     - cells
     - cell area (um2)
     - utilization
     - SLVT
     - banned cells
     - wall time
   * - placement (ideal clocks)
     - +61.4
     - +55.5
     - -6.6
     - 28,282
     - 3,929.0
     - 53.2%
     - 6.4%
     - 10,607
     - 27 s
   * - clock tree and repair
     - +48.0
     - +41.8
     - +6.5
     - 29,778
     - 4,076.2
     - 54.4%
     - 5.9%
     - 10,422
     - 29 s
   * - routed, extracted
     - +71.6
     - +65.3
     - +7.3
     - 32,158
     - 4,294.6
     - 56.1%
     - 5.8%
     - 9,602
     - 34 s
   * - fill
     - +71.6
     - +65.3
     - +7.3
     - 32,158
     - 4,294.6
     - 56.1%
     - 5.8%
     - 9,602
     - 3 s

Setup TNS is 0 at every stage after placement. Utilization counts cells and
SRAMs over the core, without taps or fill. The GDS merge takes 10 s and the
three timing views 17 s, so the partition goes from RTL to views in about
3 minutes on 4 threads.

At global route the worst setup slack over the three corners was -20.7 ps
(TNS -324 ps). Repair there brought it to +30.9 ps with hold at +12.2 ps,
before detailed routing started. Global routing ended with no overflow
against the real tracks. Eight gcell edges use some of the capacity that the
layer adjustments hold back (GRT-9010). Detailed routing closed with 0
violations, and ``drt::check_drc`` on the routed database finds
none either.

The tree has 4,579 sinks (4,571 flops and the eight SRAM clock buffers)::

  [INFO CTS-0901]  Latency 302.5 - 309.4 ps, skew 7.0 ps, largest slew at a register 49.1 ps, wire 8348 um

Layer adjustments
-----------------

The adjustments were chosen at global route, on the database after the
clock tree, by overflow and by slack on the global routes.

.. list-table::
   :header-rows: 1

   * - adjustments
     - overflow after global route
     - setup SS (ps)
     - setup ss_cap (ps)
     - hold FF (ps)
     - wire (um)
   * - none
     - 0
     - -16.1
     - -32.5
     - +6.1
     - 207,543
   * - 0.25 on M2 to M5
     - 13 gcell edges
     - -15.6
     - -32.0
     - +5.0
     - 207,852
   * - 0.5, 0.4, 0.2 and 0.2 on M2 to M5
     - 0
     - -16.2
     - -32.7
     - +5.4
     - 208,760

Slack differs by under 1 ps between them. The last set is used, since it
leaves the detailed router the most room on M2 and M3, which carry most of
the wire.

SRAM clocks
-----------

The first tree left the SRAM clock pins off the tree and hung each one on the
leaf net nearest to it once the tree was built. Three or four SRAMs then
shared one leaf, and their 25 fF each slowed it badly::

  451.87 source latency u_window.g_buffer[1].g_row[1].g_pair[1].u_bank.u_ram/clk ^
  399.9  clock network delay (propagated), u_window.ram_address[62]$_DFF_P_/CLK, slew 348.9 ps

The next layout gave each SRAM a buffer of its own beside its clock pin,
driven from the net above the nearest leaf. All eight nearest leaves hang
from one net of the fifth level, so all eight buffers loaded that net, and
its flops came out late. Sign-off failed the port skew of the register that
ends scan chain 3::

  fail port_skew/func/SS/clk_core: 0.049693 ns (at most 0.046875), u_window.ram_address[58]$_DFF_P_/CLK at 0.3239, mean 0.2742; 1 of 243 port registers over

The buffers are now placed before the tree is built. The tree builder takes
each of them as one more register sink and balances it with the flops.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - latest SRAM clock pin, SS (ps)
     - latest flop of that branch, SS (ps)
     - port skew at sign-off (ps)
   * - on the nearest leaf
     - 452
     - 400
     - not run
   * - own buffer, hung after the tree
     - 321
     - 324
     - 49.7 (limit 46.9)
   * - own buffer, placed before the tree
     - 318
     - 311
     - within the limit

Sliver between SRAM backs
-------------------------

The first routed layout had 4 violations left between the backs of two
SRAMs, and ``drt::check_drc`` found 220 more that the router does not count,
all Metal Spacing on M4 between the SRAMs' supply bars and the obstruction of
their neighbour. The floorplan had put the SRAM at 72.401 um against a
neighbour that ends at 72.400 um, because the channel width was a fraction of
a database unit. Where two backs met exactly, the router warned that the pins
and obstructions of the two macros meet (DRT-9957). The floorplan now keeps
backs one halo (0.54 um) apart, with every position in whole database units,
and the channels are 6.648 um wide instead of 7.05 um.

.. list-table::
   :header-rows: 1

   * - SRAM backs
     - router violations
     - check_drc violations
   * - touching, one 1 nm sliver
     - 4
     - 224
   * - 0.54 um apart
     - 0
     - 0

Input buffers and scan_en
-------------------------

The first quick sign-off failed one electrical item::

  fail port_buffers: 3 ports meet logic with no buffer or pad between: ld_valid, pos_valid, rst_n

Placement now puts a BUFx4 at each input that reaches gates and not only
registers (ld_kind, ld_valid, pos_valid, rst_n and scan_en), and keeps it
untouched through repair.

The functional constraints hold scan_en at 0, so repair after the tree took
its buffer tree for a constant and rebuilt it. The shift-mode report of that
layout showed a slew of 661 ps at the SE pins (limit 320 ps) and a hold slack
of -38.1 ps at ``u_input.load_data[101]$_DFF_P_/SE``. Repair now also reads
``constraints/view_engine.repair.sdc``, which frees scan_en with a delay of 0
at the mean clock arrival. The shift-mode reports of the routed layout have
no electrical violation, and shift hold equals functional hold.

Hold margin
-----------

With 6 ps of hold margin in repair, the extracted layout kept +4.3 ps at FF
(``u_input.load_buffer$_DFF_P_/D``), below the 4 to 6 ps by which flat timing
of the top reads hold inside a block worse. The margin is now 8 ps, and the
partition keeps +7.3 ps by its own report and +9.6 ps at sign-off.

IR drop
-------

The first whole sign-off failed the static drop against the partition's
share of 0.5%::

  fail drop/VDD: 0.69586 % (at most 0.5), 4.87 mV at clkbuf_0_sram_clock3710 (58.698, 132.57)
  fail drop/VSS: 0.59386 % (at most 0.5), 4.16 mV at clkbuf_0_sram_clock3715 (86.562, 133.38)

Every cell over 2 mV stood in the top rows of the channels between SRAM
pairs, where the rows end at both SRAMs and a channel holds only one strap
pair at a pitch of 5.4 um. Elsewhere the drop stayed under 1.5 mV. The M5
straps now stand every 2.7 um, which gives the partition 35 supply pins of
each net, and the worst drop is 2.10 mV (0.30%).

Sign-off
--------

The whole sign-off of the final layout passed, with 27 checks passed and 6
not applicable (frozen, antenna, rebuilt, levels, goals, record)::

  PASS  slack        36 of 36 items passed, 1182 s
  PASS  ir           2 of 2 items passed, 1318 s
  PASS  clocks       10 of 10 items passed, 1660 s
  PASS  drc          3 of 3 items passed, 2048 s
  SIGNOFF PASS view_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - final layout
   * - setup slack, SS (ps)
     - +76.1
     - +82.6
   * - hold slack, FF (ps)
     - +10.3
     - +9.6
   * - port skew (ps)
     - 52.4
     - 7.5
   * - clock skew (ps)
     - 58.5
     - 13.0
   * - clock slew at TT (ps)
     - 32.9
     - 32.4
   * - static drop (%)
     - 0.70 (VDD)
     - 0.30
   * - cell area (um2)
     - 4,205
     - 4,295
   * - utilization, with taps
     - 56.0%
     - 56.7%
   * - power on the workload (mW)
     - not run
     - 47.6
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

In the first whole run the testbench did not yet build, so the bench,
coverage, mutants, gate simulation, power and IR checks failed for that
reason alone. They all ran on the final layout. The run took 37 minutes on
4 cores, and its figures are in ``runs/signoff.csv``.

Not checked here: the SRAM timing and power rest on the typical-only SRAM
view, so every SRAM path and the power figure are estimates. The DRC deck ran
on 36 of the die's 140 windows. The views have not yet been read by the
top's flat timing, and the partition is not yet timed with the later kit's
extraction rules, only with the raised-capacitance corner of the flow.
