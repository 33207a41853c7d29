Design review
=============

The plan was reviewed before any design work, with only the requirements
and the plan at hand. Concrete cases were worked through it, each fault was
written down with its failing case, and the plan was fixed before design
began. Cases found later are added as C1 and C2. C3 to C7 come from a review
of what had landed (testbench, floorplan check, README, run records and
closure), and C8 from the first clean run of ``make signoff``.
Testbench runs are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 32 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1 Ring frame executed by every node after its target
     - A write with hop count 2 on a chain of 16 was executed by node 2, which
       forwarded it with hop count 0, and then by nodes 3 to 15, which also
       saw 0. A read returned the register of node 15.
     - serious
     - A node executes only a frame with hop count 0 and done clear, and sets
       done. The review let a frame with done set pass unchanged. Since C1
       every frame's hop count is decremented.
     - testbench run ``ring``
   * - R2 Pass buffer released before the gating weight is used
     - The buffer was released when the last voxel of a pass left the SRAM
       read stage. The VIEW of the pass after next then replaced the gating
       weight about 6 cycles later, while that voxel still needed the old one.
     - serious
     - A buffer, window and parameters together, is released when the last
       voxel of its pass leaves the engine output register.
     - testbench run ``passes``
   * - R3 Control points loadable only at tile start
     - A tile whose views span phases 1 to 4 needs three brackets, but a CTRL
       could only follow a TILE. New control points for the next tile stalled
       the load stream for about 1,306 cycles at every tile boundary.
     - serious
     - A CTRL may precede any GROUP. A slot is busy while a loaded or running
       pass names it. A TILE is held as the next tile until the last pass of
       the current tile has issued.
     - testbench runs ``passes`` (three brackets) and ``workload``
       (throughput across tile boundaries)
   * - R4 Band between partition rows breaks the 12 um channel rule
     - The first floorplan put two partitions north and two south of a 98 um
       band, so facing partitions were 98 um apart.
     - serious
     - One 2 x 2 array with 12 um channels against the east edge, the
       keep-out and all top logic in the west strip, W >= 355 um.
     - floorplan check in CI (``scripts/check_top_floorplan.py``)
   * - R5 Stage budget overstated
     - Uncertainty, clock to output, setup and OCV leave about 750 ps of the
       937.5 ps period, not 800. A 32 x 20 Booth multiplier with its 52-bit
       carry-propagate add takes about 970 ps in RVT at SS.
     - serious
     - 750 ps a stage. Multipliers wider than 16 x 16 take two stages and
       Newton operands have 18 bits at most. The latency becomes 30 (31 at
       3 cycles a voxel) against the limit of 34.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       within 5% of the period before RTL freeze, and testbench run
       ``workload`` (latency identical in all copies)
   * - R6 No margin for the capacitance rise and the replacements of the kit
       update
     - The capacitance rise slows the xp33 cells on light loads by 1 to
       1.5 ps a gate, 25 to 37 ps on a stage of 25 gates. Only 6 of the 30
       banned masters have a replacement of the same footprint, so any path
       within about 30 ps fails after the update and its fixes count against
       the 4%.
     - serious
     - The first closure also repairs setup at a flow-only SS corner with the
       raised capacitance, keeps SLVT near 25% and partition utilization near
       70%, and records the banned-cell count at each level.
     - closure runs (slack at the raised-capacitance corner, banned-cell
       count) and the ECO run (replaced, resized and added instances)
   * - R7 Toggle-handshake crossing loses the configuration after a reset of
       one domain
     - After two configuration writes both toggles were back at 0. A ring
       reset alone then restored the defaults without a transfer, and the core
       kept the old values while a read returned the defaults. After an odd
       number of writes the same reset did transfer.
     - serious
     - Each sender starts a transfer whenever its handshake is idle. Each
       receiver copy resets to the defaults. The first tile after a core
       reset waits for the first captured configuration.
     - testbench runs ``core_reset`` and ``ring_reset``, after an even and an
       odd number of writes, with an access in the first cycle after the reset
   * - R8 Ring input cannot refuse a transfer during a ring reset
     - The ring has no ready, so frames sent during a ring reset or just
       after it were lost. With ``ring_out_valid`` held low, so were the
       frames for the other fifteen backprojectors.
     - serious
     - In reset the node forwards every byte through a register without
       reset and executes and counts nothing. A frame meant for it returns
       with done clear, and the ring master retries it.
     - testbench run ``ring_reset``, with a frame in flight through the reset
       and one starting in the first cycle after it
   * - R9 Registered ``scan_en`` at the partition pins breaks shift
     - The ``scan_en`` register at the pin was itself a scan flop fed by its
       own output. Once it held 1 it shifted chain data into the enable, and
       the partition chains stopped shifting.
     - serious
     - ``clk_core`` and ``scan_en`` are not registered at the partition pins.
       ``scan_en`` is buffered straight to the scan and clock-gate test pins
       and timed in shift mode.
     - scan shift simulation through every chain of both levels
   * - R10 Short ring frames cannot be dropped by a node of one cycle
     - When ``ring_in_valid`` falls after byte 2, the node has already
       forwarded bytes 0 to 2 and cannot drop the frame.
     - minor
     - A short frame is forwarded as it is, executed nowhere and counted by
       every node it reaches. A write takes effect only after its sixth
       byte, and frames are separated by at least one idle cycle.
     - testbench run ``ring``, with a frame cut after each byte position
   * - R11 Load beats per pass miscounted
     - A pass was counted at 1,041 beats. It is 1,049, and 1,307 with a TILE
       and a new control-point slot.
     - minor
     - Figures corrected. Both fit a pass of 4,096 cycles.
     - testbench run ``workload`` (throughput figure)
   * - R12 Kit SRAM models OR each write into the old word
     - In the project's own simulations a window reload or the first-pass
       write of a second tile read back old OR new (5, then 2, reads 7).
     - minor
     - The project's SRAM models overwrite, and every write is a whole word.
       The accumulators are read and written a 128-bit word at a time.
     - testbench run ``workload``, over at least two tiles and two window
       reloads in every engine
   * - R13 IR split against the kit's own figures
     - The kit's figures give a block's own drop near 0.2% and a top fed at
       single bump points near 2.7%, against a split of 1.75% and 0.75%.
     - minor
     - 2.0% for the top and 0.5% for the partition. Bumps are modelled as
       their pad areas on the M9 straps.
     - ir check of sign-off at each level
   * - C1 Ring node in reset shifted the targets of other frames
     - A node in reset forwarded the hop count without decrementing it. A
       frame meant for that node then reached the next node with hop count 0
       and was executed there, and every frame for a node beyond it was
       executed one node late.
     - serious
     - Every node decrements byte 0 of every frame in every state, reset
       included, whether done is set or not.
     - testbench runs ``ring_reset`` and ``ring``
   * - C2 No defined resynchronization of the load stream after a core reset
     - After a core reset in mid-packet the load ingress had no defined way to
       find the next header, and could take a payload beat as one.
     - serious
     - The ingress discards through the first beat with ``load_last`` high,
       then whole packets until a TILE. The source finishes its packet, sends
       a NOP and restarts at a TILE. The voxel receiver keeps the last 512
       beats ending at ``vox_last``.
     - testbench runs ``core_reset`` and ``protocol``
   * - C3 Configuration copy loaded outside its capture goes unseen
     - With the receiver's copy gate enabled in every cycle (``~rst_n`` taken
       as 1 in ``u_sync.u_config_receiver``, a mutant of the sign-off draw),
       the copy followed the ring's bundle and the core took each CONFIG two
       ``clk_core`` cycles before the synchronized request, from a bundle
       that may change in that cycle. All 11 testbench runs passed, because
       the specification bounds the crossing only by one round trip.
     - serious
     - The testbench runs a cycle model of the configuration handshake. The
       tile that waits for ``run`` must show its first voxel beat exactly
       48 cycles after a cycle in which the copy loads. The RTL is
       unchanged.
     - testbench run ``ring``. The mutant on a copy of the RTL fails
       ``ring`` alone. Sign-off mutants at 497cd73 read 30 of 30 in the
       whole draw (29 at 9867681) and 18 of 20 in control logic.
   * - C4 Partition floorplan check counts fill cells in utilization
     - On the final layout the check read 97.0% and failed against 52%
       within 6 points, because it counted the filler cells and left out
       the taps. The Floorplan section of the specification counts cells and
       SRAMs over the core.
     - minor
     - Standard cells, taps and SRAMs are counted, and every cell of class
       CORE SPACER (fill and decap) is left out. At 4acf81a the placed
       layout reads 53.8% and the final one 56.7%. The difference of 2.9
       points (366 um\ :sup:`2`) is the net area of the cells that the tree
       and repair added (5,626 cells), removed (1,750) and resized.
     - ``make DESIGN=view_engine check`` on the placed and final layouts,
       and the planted fault ``floorplan_crowded_core`` (every second gate
       outside the scan chains placed twice, 62.8%), which fails it in the
       partition's sign-off faults check at 4acf81a
   * - C5 README targets misstate limits and sizes
     - The README's SLVT row read "near 25% at most", where the specification's
       limit is 32% at each level; the drop row gave no split of the 2.5% a
       rail; the cell rows gave no planned sizes.
     - minor
     - The targets table gives the 32% limit (25% is the design's own
       margin for the ECO), the 2.5% a rail with its split (top 2.0%,
       partition 0.5%), the planned sizes (partition 26,000; top 14,000 as
       first estimated, 20,342 at synthesis) and the total against about
       118,000. Each figure names its run and commit.
     - the README's targets table, figures from the clean runs in
       ``runs/README.rst``
   * - C6 Run record said the flat timing script had not been seen to fail
     - The top's record on routing and sign-off said so, while the planted
       fault of flat timing had failed as it should in the third whole run.
     - minor
     - The record says when and how the fault failed (commit 43aff9f).
     - *Clock tree, routing and the first sign-off runs of the top*
   * - C7 The top leaves out the kit update's banned cells unannounced
     - The top's synthesis bars every cell that the kit update bans, which
       the specification's closure section and the README did not say.
     - minor
     - Both say so, with the measured cost: 20,376 cells and 3,158.8 um\ :sup:`2`
       at synthesis against 20,918 cells (9,979 of them banned) and
       3,152.5 um\ :sup:`2` with them allowed, 6.3 um\ :sup:`2` (0.2%).
     - specification, section on closure (commit 759d666)
   * - C8 Supply via 26 nm from an SRAM pin's wire on M4
     - The first clean ``make signoff`` (0a73149) failed the top's DRC on
       M4.S.2 (40 nm) at four points, the same point of the two mirrored
       partition copies: a VIA45 of the partition's grid on the first 46 nm
       of an SRAM's M4 supply bar, 26 nm from the router's wire into the
       SRAM's ``we_in`` on the same track. The router is not given that
       rule, and the partition's own run did not report it.
     - serious
     - The power grid of both levels removes any supply via within 40 nm
       of a macro's M4 signal pin on an overlapping track (10 in the
       partition, none at the top; commit 45c7457).
     - the top's whole sign-off DRC in the second clean run; run record
       *Supply vias beside the SRAMs' signal pins*

Release 1.2
-----------

The clock and power plan of release 1.2 (specification, section "Clock trees
and workload power", and *Interface and behaviour*, section "Clock insertion
at the ports") had two reviews before layout work. R14 to R18 were found in
the plan's own review. R19 to R28 come from a reviewer who had no part in the
plan and read only the requirements and the plan. Where the covering run has
not been made yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 32 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R14 Port insertion lost to a fast trunk
     - With the trunk built for the shortest delay and the top's registers at
       450 ps or less, their mean arrival falls at least 117 ps below 1.1's
       567 ps, so a chip that takes the 1.2 views unchanged loses up to
       117 ps of its fabric's 375 ps on the load stream and of its 420 ps on
       ``vox_ready``, and its capture registers lose hold margin on the
       block's outputs.
     - high
     - The port registers' mean latency stays 1.1's within 10 ps at SS and FF,
       made up on the trunk between the port and the hub. The clock aim is
       measured from the hub, and the integration notes give the insertion of
       both releases.
     - port clock report on both layouts (run record *Release 1.2 top*, every
       group within 10 ps); flat timing with the 1.2 partitions (+6.0 ps setup,
       +12.3 ps hold)
   * - R15 Whole-top power judged in place of the top's own
     - 213.7 mW for the whole top is four fifths partition power, so
       partitions at 42.0 mW pass it with nothing recovered at the top, and
       partitions at 44.2 mW fail it though the top makes its 10%.
     - medium
     - The top's goal is on its own power (the whole top less the four
       partitions, at most 38.8 mW), and 213.7 mW is recorded, not judged.
       The breakdown by group comes first, so that each lever is sized
       against the power that layout can change.
     - goals of ``signoff/view_engine_lp.toml`` and
       ``signoff/palani_bp_lp.toml``; run record *Power of release 1.1*
   * - R16 Start utilization out of the band after resynthesis
     - Resynthesis without the banned cells grows the partition's cell area
       (the 1.0 ECO took it from 56.7% to 58.3%), so a new start utilization
       can leave the band while the outline is held.
     - medium
     - The outline stays 1.1's. The new start utilization is reported against
       the band and the final stays at or below 70%.
     - ``make DESIGN=view_engine lp-floorplan-compare`` (53.8% at
       placement, commit 7949aef)
   * - R17 Copied clock gates unproven
     - A gate copied into three clusters gives three ICG cells where the RTL
       has one, and a proof that takes the ICG as a black box or a latch
       finds unmatched instances only in ``make signoff``.
     - medium
     - Gates are moved, not copied, until a netlist with copied gates is
       proven equal to the RTL by sign-off's check and the project's own.
     - equivalence of the finished 1.2 netlists of both levels; no gate is copied
   * - R18 Recovery picks a banned cell
     - The recovery stage downsizes NAND2xp5 to NAND2xp33, the lowest-power
       choice, which the kit update bans.
     - low
     - Banned cells are barred in every stage that picks a cell, and each
       stage counts them.
     - count at every save of the 1.2 stages (zero at both levels), the
       planted fault ``lp_banned_cell_at_save``; sign-off's zero limit
   * - R19 Power targets not reachable by layout
     - Sign-off counts each SRAM's Liberty clock energy as well as its
       ``macro_mw``, so the SRAMs take 33.6 mW of a partition and 33.1 mW of
       the top's own power. The 10% cuts are 33% and 43% of the rest, and the
       flops' clock pins, which no layout change touches, hold 4.3 and
       3.9 mW of that rest. The levers of layout add up to about 1 to 2 mW at
       each level.
     - high
     - The specification states the SRAMs' share and the cut that each
       target demands. The targets stand; a target missed after three
       well-founded attempts stays pending with its best figure. Stopping
       an idle SRAM's clock (each is enabled about 20% of cycles) would save
       more than the whole cut, but changes the frozen RTL and is outside
       this release.
     - run record *Power of release 1.1*; the goals of both configurations
   * - R20 Port insertion held by its mean alone
     - With 10 ps allowed on the mean and nothing on the spread, a group's
       latest register at FF can move 15 ps while the mean moves 9, and a
       chip path closed with 5 ps of hold against 1.1 fails.
     - high
     - Besides the mean, the earliest and latest register of each port
       group stay within 10 ps of 1.1's at SS and FF, compared register by
       register by the port clock report on both layouts. The integration
       notes give both releases' ranges.
     - port clock report on both layouts, earliest and latest register of each
       group (integration notes, section "Release 1.2")
   * - R21 Ungated registers left early against gated ones they feed
     - Registers behind the partition's eight gates are fed from ungated
       load-bus registers. Left unbalanced, hold at FF pads every such path
       and setup at SS takes faster cells, against the recovery.
     - high
     - Gated and ungated registers that exchange data keep the tree
       builder's balance, and the stage reports hold cells by capture pin
       class so that any such wall shows.
     - hold cells by class on both finished layouts: 870 in the partition, 583
       of them on D pins (run records of release 1.2)
   * - R22 Partition clock offset set after the partition is built
     - The top tunes each copy's clock pin by flat timing after the
       partition is hardened, so a shift that helps setup on the east copies
       can fail hold on the west copies' input pins.
     - high
     - The offset follows the partition views' insertion, as in 1.1 (the
       partition's registers 40 ps ahead of the top's mean at SS), built from
       clock buffers, and flat timing of both modes at SS and FF judges it.
     - flat timing with the 1.2 partition netlists, both modes (+6.0 / +12.3 ps
       func, +742.7 ps shift setup). The offset is set by the partitions'
       functional pins in the views; their scan pins had moved every partition
       100 ps early and failed flat timing by 40 ps. By the views' insertion
       the partitions' registers now stand about 50 ps after the top's mean at
       SS, not 40 ps ahead as in 1.1 (run record *Release 1.2 top*)
   * - R23 Recovery corner, margin and clock cells undefined
     - On the updated kit the raised-capacitance corner raises the updated
       values again, the margin is not stated, nothing keeps recovery off the
       clock network, and hold repair after recovery can break setup.
     - medium
     - The stage uses SS and the flow's raised corner (a further 10% on
       M1 to M5), states its margin in picoseconds with the reason, leaves
       clock-network cells, the ``scan_en`` tree and port buffers alone, and
       ends with setup and hold at all corners in its report.
     - the recovery stage's report at both levels (margin 20 ps, stated in the
       script)
   * - R24 Shift hold across clock branches after the restitch
     - Chains cross branches, and a link from an early flop to a late one is
       a bare wire that fails shift hold at FF.
     - medium
     - Links follow the tree's leaves, so most share their clock path. Shift
       mode is timed at FF at each level and flat, and the chains are
       flushed through the final netlists.
     - sign-off timing in shift mode (hold +11.8 ps partition, +14.8 ps top);
       the scan shift run on the final netlists of both levels
   * - R25 Equivalence of the finished netlists
     - A proof after placement alone does not see what the tree, restitch
       and recovery change, and a copied gate with its test enable tied low
       passes with ``scan_en`` at 0 while its registers stop shifting.
     - medium
     - Sign-off's equivalence and the project's own on each level's final
       netlist against the patched RTL, and the scan shift run for the test
       enable.
     - equivalence and scan shift on the final netlists of both levels; the
       inferred-gating builds showed the tied test enable and the scan stage
       now ties it to ``scan_en``
   * - R26 Measurement not defined
     - Without named scripts, databases and activity, 1.1 and 1.2 figures
       can differ by method more than by a lever.
     - medium
     - The same scripts and sign-off's workload run serve both releases, and
       the scripts reproduce 1.1's figures first.
     - run record *Power of release 1.1* (figures reproduced at 9299611)
   * - R27 Origin of the output gates unclear
     - The plan placed the ``vox_last`` and ``scan_out`` gates in the RTL, in
       1.1's ECO and in the placement stage.
     - low
     - 1.2 synthesizes the RTL with 1.1's patch applied to a copy, which
       holds the ``vox_last`` gate, and makes the ``scan_out`` gates in the
       top's placement stage. 1.1's ECO scripts are not run on 1.2.
     - equivalence with the patched RTL; four-state run on the 1.2 netlists
   * - R28 Banned cells in a stage left off the list
     - Design repair, setup repair at routing, tie cells and added gates
       also pick cells, and a stage that the list leaves out can pick
       NAND2xp33.
     - low
     - The banned cells are in the dont-use list that synthesis and every
       stage read, and every saved stage counts them.
     - count at every save of the 1.2 stages

Release 1.2: SRAM clock enables
-------------------------------

The SRAM clock enables of release 1.2 (specification, sections "Memories" and "Clock trees and
workload power") were reviewed twice before layout work. R29 to R31 were found in the plan's
own review. R32 to R37 come from a reviewer who had no part in the change and read only the
requirements and the specification. Findings that no run covers yet say so in the last column.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 32 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R29 Gate enabled a cycle early
     - The latch-based gate passes edge n when its enable is high in the low phase before it.
       Enabled by the chip-enable register's next state, it passes the edge before a single
       window write and stops the write's own edge, so the write is lost.
     - high
     - The gate's enable is the wrapper's chip enable of the same cycle, a register output in
       every parent. A failing enable path copies the register beside the gate.
     - all twelve testbench runs on the 1.2 RTL and on both routed netlists (sign-off's bench
       and netlist simulation), with the wrapper assertion and the macro check of R30
   * - R30 Gate left open
     - A gate tied open or left out behaves at the ports as release 1.1, so the testbench, the
       four-state run and equivalence all pass, and only the power run shows it.
     - high
     - A simulation-only assertion in each wrapper, and a check bound to each macro's model for
       the flat netlists (``tb/checks``), hold the macro's clock to its chip enable. Neither is
       read by synthesis or equivalence.
     - the assertion and the macro check on every bench run, RTL and netlists; planted gate
       faults in a copy of the wrappers (``tests/cases/sram_clock_faults.py``); the clock-pin
       toggles against the enable count in the run record
   * - R31 Copies differ in SRAM activity
     - Sign-off takes the partition's activity from one copy, and a copy's window-bank duty
       follows its own view's voxels in the window.
     - medium
     - The partition's power is taken from the copy whose window banks are enabled most on the
       workload (``u_engine_2``), and the whole top is recorded from each copy's own figure.
     - the partition's design description; the four copies' power runs in the run record
   * - R32 Power run blind to the gated clock
     - If the power run gave every clock pin the clock's full rate, the SRAMs would read as in
       1.1 and both goals would fail although the silicon saves the power.
     - medium
     - Sign-off's power takes the activity of every pin, clock pins included, from the
       workload's simulation of the final netlist, so stopped clocks count.
     - the partition's sign-off run (SRAM power 15.35 mW against 33.63 mW in the first 1.2
       build) and the toggle table of the run record
   * - R33 Stale read data no longer unknown
     - A stopped SRAM holds its read data. A consumer that used read data two or more cycles
       after its read would pass every simulation, where release 1.1's model gave unknown data
       after an edge with chip enable low.
     - medium
     - The specification states the rule that read data is qualified only in the cycle after
       an enabled read edge. A model that poisons read data outside that cycle is not in place,
       because the locked SRAM models may not change and a poisoned copy would stand in for
       them in every run.
     - ``tests/cases/stale_read_poison.py`` (CI): with copies of the SRAM models that give
       random read data outside the cycle after an enabled read, the 1.2 RTL passes all twelve
       runs, and two planted consumers that take read data a cycle late fail, while they pass
       with the locked models. The netlist runs keep the locked models (``tb/pending``)
   * - R34 SRAM clock later than its registers by the gate
     - In the partition the gate's clock input is a tree sink, so the macro could stand one gate
       delay after the registers and cost hold cells on every SRAM input.
     - medium
     - The tree builder is run with each SRAM gate sized first for a slew of 50 ps at the macro,
       so that it sees the gate's delay, and each gate is then sized up until its SRAM is
       clocked no later than the registers' mean at SS.
     - the partition's tree report: SRAMs at 301.2 to 320.6 ps against a register mean of
       305.8 ps at SS, and 169.3 to 178.7 ps against 169.0 ps at FF (build at f7f0847). Every
       gate is at the largest ICG (ICGx8DC), so the latest SRAM stands 14.8 ps after the mean
       at SS (in the first gated build 7.0 ps)
   * - R35 Gaps in the netlist check
     - The macro check reads only the macro's pins. It misses an edge dropped inside a burst,
       since chip enable then falls with an edge, and it does not run in the scan shift
       simulation, where a test enable wired to ``scan_en`` would clock the SRAMs.
     - low
     - The wrapper assertion compares every edge with the ungated clock in the RTL runs, and
       equivalence proves each final netlist's gate enables equal to the RTL's. The test
       enable is tied low in the RTL, and the scan stage leaves the tie of any gate that clocks
       a macro.
     - ``scripts/check_sram_gates.py`` on each level's final netlist (``make signoff``) and on
       the placed partition (CI), with planted faults (``tests/cases/sram_gate_netlist_faults.py``),
       and the scan check, which holds each SRAM gate's SE on a tie cell. The check found this
       case in the first gated build: the scan stage had moved SE of all 14 SRAM gates to
       ``scan_en``. The stage now leaves them tied low (run record *Release 1.2 SRAM clock
       enables*)
   * - R36 Power figures ambiguous
     - The top's own power subtracts the partition's figure four times, while the copies
       differ. The whole-top bound is 213.6 mW, not 213.7 mW.
     - low
     - The top's sign-off adds the partition run's figure for each copy and the goal subtracts
       exactly that, checked by ``make lp-power-formula`` against the partition's run of the same
       build. The whole top is recorded from the four copies' own figures.
     - ``make lp-power-formula`` in ``make signoff``; the run record's table of four copies
   * - R37 Memory test unsaid
     - With the test enable tied low and chip enable held low in shift, a test access that
       raised chip enable alone would get no clock edge.
     - low
     - The specification states that the block has no memory self-test and that a test access
       must raise the wrapper's enable.
     - specification, section "Memories"
   * - R38 Register crossings lose a change made during the other side's reset
     - A ``CONFIG`` of ``out_shift`` 5 written 200 cycles into a core reset of 3,000 cycles was
       missed by the first tile after it, and ``run`` 0 written the same way did not stop that
       tile. Through a core reset the ring read ``STATUS`` 0xE and ``TILES_DONE`` 2 from before
       it, and after a long ring reset the first read of ``TILES_DONE`` returned the count from
       before that reset. Each receiver took, first after its own reset, the bundle that its
       sender had captured before the reset, and the core's status sender sent nothing in a core
       reset. R7's runs wrote ``CONFIG`` only before a reset and read status only after it.
     - serious
     - Release 1.3 (``eco/register_crossings.patch``). A receiver holds its acknowledge at 0 in
       its own reset and acknowledges the first request after it without taking the bundle. The
       status sender keeps transferring through a core reset, with the core's registers at
       their reset values, and the configuration sender still stops in a ring reset. After a
       reset shorter than a round trip the first capture can still hold a bundle taken up to
       two ``clk_core`` cycles before the reset ended.
     - testbench runs ``core_reset_config``, ``core_reset_stop``, ``core_reset_status`` and
       ``ring_reset_counts``, each failing on release 1.2's RTL, and in the sign-off list as
       part of ``core_reset`` and ``ring_reset``
   * - R39 ``scan_en`` timed in no mode at the top
     - The top's shift constraints held ``scan_en`` at 1 and its functional ones at 0, and flat
       timing read the same, so its tree to the 6,830 scan flops, the clock gates' test
       enables, the 21 ``scan_out`` gates and the partitions' pins had no setup or hold check.
       The partition signs off on ``scan_en`` within 5,000 ps of the clock, and nothing checked
       the top's share.
     - serious
     - Release 1.3's shift mode times ``scan_en`` with its shift budget into the registers of
       both clocks, which come from one tester timeset there. Its paths through the ``scan_out``
       gates, which pass no register, have two shift periods (specification, section "Clocks,
       resets and modes"). Layout repair times its setup paths with a stricter requirement on
       ``clk_core``'s period. The partitions' views have no arc for their ``scan_en`` pin, so
       only flat timing checks it into them.
     - sign-off's shift mode at SS and FF, flat timing in shift mode
   * - R40 A ring reset just after a core reset hands the core the ``CONFIG`` of before it
     - With ``CONFIG`` out_shift 3 held before a core reset of 600 cycles, out_shift 5 written in
       it, and ``rst_ring_n`` alone asserted 20 ns before ``rst_core_n`` rose, taking effect
       3.9 ns after the core's synchronized reset ended, the first tile after the core reset came
       out shifted by 3. The core's receiver had acknowledged, without
       a capture, the request pending through its reset; the ring reset then forced the request
       low before the sender had answered, and the receiver took that fall as a transfer of the
       bundle that the sender had taken before the core reset.
     - serious
     - Release 1.4 (``eco/crossing_reset_edge.patch``). A configuration sender that its own
       reset finds with the request high takes its bundle at the edge where the request falls,
       so that the receiver captures the ``CONFIG`` that the ring held when its reset took
       effect. The status sender, which never forces its request, is unchanged.
     - testbench run ``reset_overlap`` (17 ring resets from 30 ns before to 50 ns after the
       core reset's release), failing on release 1.3's RTL, and in the sign-off list as part of
       ``ring_reset``
   * - R41 The top's hand-off carried the shift constraints of release 1.2
     - ``make lp-handoff`` took each level's SDC by file name, ``constraints/DESIGN.MODE.sdc``,
       so the 1.3 top's hand-off held ``constraints/palani_bp.shift.sdc``, which holds
       ``scan_en`` at 1, where its sign-off reads ``constraints/palani_bp.lp.shift.sdc``.
     - serious
     - The hand-off script takes each mode's SDC from the level's sign-off configuration, for
       every configuration that ``make handoff`` gathers.
     - ``tests/cases/handoff_modes.sh`` in CI; ``make lp-handoff`` on release 1.4
