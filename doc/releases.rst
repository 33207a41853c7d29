Releases
========

A release of Palani-BP is one commit of the main branch. It is named by that
commit, because tags are not carried with the branch. A release is given when
a clean ``make signoff`` (an empty build folder, every level from RTL to GDS,
the ECOs included) has run on its sources, and ``signoff run --release`` of
every sign-off configuration has given SIGNOFF PASS on that build, with the
specification's lock and the recorded figures compared.

.. list-table::
   :header-rows: 1
   :widths: 8 20 28 24 20

   * - release
     - commit
     - change
     - verdicts
     - clean run
   * - 1.0
     - ``aa6325935e6c55eccdce16fff78861e5b818b427``
     - The original design signed off at both levels on the installed kit,
       and the late kit update taken by ECO on the frozen databases of both
       levels.
     - SIGNOFF PASS for ``view_engine``, ``palani_bp``, ``view_engine_eco``
       and ``palani_bp_eco``, each from ``signoff run --release`` at 1ba1c77
       on the clean run's build
     - ``make signoff`` at 813dff7 on an empty build, 2 h 3 min 41 s
   * - 1.1
     - ``81ba8e6``, with its run records in the commits after it
     - A functional ECO at the top's outputs, on the kit update's routed top.
       Every ``scan_out`` bit is 0 while ``scan_en`` is 0, and ``vox_last`` is
       low from the same ``clk_core`` edge of a core reset as ``vox_valid``.
       It adds the configuration ``palani_bp_outputs_eco``.
     - SIGNOFF PASS for ``view_engine``, ``palani_bp``, ``view_engine_eco``,
       ``palani_bp_eco`` and ``palani_bp_outputs_eco``, each from a release run
       (``--release``) inside the clean run
     - ``make signoff SIGNOFF_FLAGS=--release`` at 81ba8e6 on an empty build,
       beside the lock, 3 h 0 min 35 s

Between 813dff7 and 1ba1c77 only run records and the four-state run on the
routed netlists changed, which ``make signoff`` does not run. The commits up to
release 1.0 (aa63259) change only the README, the integration notes and run
records. For 1.1 the clean run's own sign-off runs were the release runs, so the build
that was judged is the one the clean run made. The lines of each release run are kept in
``runs/signoff/release.txt``, and the figures of the clean run in
``runs/README.rst``, section "Clean runs".

Release 1.0 has two known weaknesses at its outputs, which release 1.1
removes. A ``scan_out`` bit carries the last flop of its chain in functional
mode and is unknown after power-up on 19 of the 21 chains. A core reset that
catches a tile's last beat on the port leaves ``vox_last`` high for one
``clk_core`` cycle after ``vox_valid`` has gone low.
