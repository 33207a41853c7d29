Run records
===========

Each record in ``view_engine/`` and ``palani_bp/`` describes a run that
decided something, with its cause, its fix and lines from the reports.
``signoff.csv`` holds the figures of the last whole sign-off run of each level,
written by ``signoff run --record``, and ``signoff/`` holds excerpts of those
runs. Figures below come from the flow's own reports (``make report``) unless
the row names a sign-off run. Slack is in ps, area in um2.

Partition (view_engine)
-----------------------

Stages of the run at commit ca6251e (flow unchanged since 0241371), SS for
setup and FF for hold, with the flow's raised-capacitance corner (ss_cap):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS
     - WNS ss_cap
     - TNS
     - hold FF
     - overflow
     - DRC
     - cells
     - cell area
     - SLVT
   * - placement (ideal clocks)
     - +61.4
     - +55.5
     - 0
     - n/a
     - n/a
     - n/a
     - 28,282
     - 3,929.0
     - 6.4%
   * - clock tree and repair
     - +48.0
     - +41.8
     - 0
     - +6.5
     - n/a
     - n/a
     - 29,778
     - 4,076.2
     - 5.9%
   * - routed and filled
     - +71.6
     - +65.3
     - 0
     - +7.3
     - 0 after repair
     - 0
     - 32,158
     - 4,294.6
     - 5.8%
   * - sign-off (whole run, RTL 9867681)
     - +82.6
     - n/a
     - 0
     - +9.6
     - n/a
     - clean
     - 32,158
     - 4,294.6
     - 5.8%

Top (palani_bp)
---------------

Stages of the run at commit ca6251e, on the partition's views:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS
     - WNS ss_cap
     - TNS
     - hold FF
     - overflow
     - DRC
     - cells
     - cell area
     - SLVT
   * - placement (ideal clocks)
     - +15.2
     - +6.7
     - 0
     - n/a
     - n/a
     - n/a
     - 26,102
     - 4,176.1
     - 6.2%
   * - clock tree and repair
     - -22.7
     - -27.1
     - -37.7
     - +8.2
     - n/a
     - n/a
     - 28,935
     - 4,428.8
     - 8.0%
   * - routed and filled
     - +24.9
     - +28.0
     - 0
     - +6.5
     - 0 after repair
     - 0
     - 36,274
     - 4,962.1
     - 9.9%
   * - sign-off (whole run, RTL 9867681)
     - +67.2
     - n/a
     - 0
     - +5.6
     - n/a
     - clean
     - 36,274
     - 4,962.1
     - 9.9%
   * - flat timing (both levels' netlists and parasitics)
     - +21.0
     - n/a
     - 0
     - +6.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - decided
   * - ``view_engine/01_first_synthesis.rst``
     - ENGINE_CYCLES_PER_VOXEL = 2 from the first cell count
   * - ``view_engine/02_floorplan.rst``
     - the partition's outline and SRAM row
   * - ``view_engine/03_first_placement.rst``
     - placed timing within 5% of the period
   * - ``view_engine/04_partition_ci.rst``
     - the partition's CI flow
   * - ``view_engine/05_clock_tree_and_routing.rst``
     - clock tree, routing, fill and views
   * - ``palani_bp/01_floorplan.rst`` to ``05_partition_views.rst``
     - the top's floorplan, grid, placement, constraints and the move to the
       partition's own views
   * - ``palani_bp/06_routing_and_signoff.rst``
     - the top's clock tree, routing, GDS and first sign-off runs
