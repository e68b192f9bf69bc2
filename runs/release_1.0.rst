Release 1.0
===========

Release 1.0 is commit 0586b0f. From a fresh checkout of it into an empty build
folder, with an empty ``HOME``, we ran ``make signoff SIGNOFF_FLAGS=--release``,
which rebuilds both levels from synthesis to GDS and runs
``signoff run --release`` on each level and then our own checks, and
``make handoff`` in the same checkout. ``.ci/run`` (``make ci``) ran from a
second fresh checkout of the same commit, also with an empty ``HOME``. Nothing
was open: there is no ``signoff/pending`` or ``tb/pending``, and both reports
give ``release`` true with no check left out.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - both levels SIGNOFF PASS, every own check passed
     - 1,761 s
   * - ``make handoff``
     - PASS, 26 files in the manifest, ``check-lef`` and ``bus-routes`` passed
     - 4 s (on the built layouts)
   * - ``.ci/run``
     - 6 steps passed
     - 372 s

The layouts are those of the closing run (``runs/closure.rst``): the routed
DEFs and netlists of both levels are byte for byte the same. The merged GDS
differs only in the date in its header, so its SHA-256 in
``runs/handoff_manifest.txt`` changes with every build.

An earlier release run, of commit 2123398, passed in the same way (1,785 s,
``.ci/run`` 391 s). Commit 0586b0f adds the specified AXI response timing and
its check in the testbench, so that the ``axi`` run catches the fault
``axi_phase_parity``, the route delay of every bus in flat timing, and the
flat trace of the interface skew. The layouts did not change.

Summary of ``make signoff``:

.. code-block:: text

   build                PASS    135 s
   signoff jtr_path     PASS    617 s  SIGNOFF PASS
   signoff jtr_top      PASS    871 s  SIGNOFF PASS
   flat-timing          PASS     39 s
   scan-sim             PASS      8 s
   xcheck               PASS      0 s
   check-floorplan      PASS      5 s
   check-targets        PASS      6 s
   check-views          PASS     19 s
   check-lef            PASS      2 s
   bus-routes           PASS      9 s
   path-record          PASS     50 s

Check lines of ``jtr_path``, as sign-off printed them, without its notes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  crossings    2 of 2 items passed, 73 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  placement    3 of 3 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  macros       7 of 7 items passed, 123 s
   PASS  routing      6 of 6 items passed, 309 s
   PASS  power        3 of 3 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  drc          3 of 3 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  bench        14 of 14 items passed, 369 s
   PASS  corners      12 of 12 items passed, 369 s
   PASS  electrical   19 of 19 items passed, 369 s
   PASS  slack        42 of 42 items passed, 369 s
   PASS  ir           2 of 2 items passed, 378 s
   PASS  lvs          10 of 10 items passed, 408 s
   PASS  exceptions   3 of 3 items passed, 414 s
   PASS  clocks       10 of 10 items passed, 414 s
   PASS  constrained  19 of 19 items passed, 414 s
   PASS  sdc          20 of 20 items passed, 414 s
   PASS  gatesim      22 of 22 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  rtl          7 of 7 items passed, 560 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   PASS  faults       3 of 3 items passed, 55 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jtr_path: 30 passed; not applicable: frozen, rebuilt, levels, goals

Check lines of ``jtr_top``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 13 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  crossings    5 of 5 items passed, 74 s
   PASS  bench        14 of 14 items passed, 200 s
   PASS  antenna      1 of 1 items passed, 256 s
   PASS  power        3 of 3 items passed, 385 s
   PASS  placement    3 of 3 items passed, 396 s
   PASS  coverage     3 of 3 items passed, 400 s
   PASS  grid         7 of 7 items passed, 405 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  parasitics   3 of 3 items passed, 488 s
   PASS  electrical   19 of 19 items passed, 489 s
   PASS  slack        45 of 45 items passed, 489 s
   PASS  corners      12 of 12 items passed, 489 s
   PASS  routing      6 of 6 items passed, 494 s
   PASS  lvs          11 of 11 items passed, 533 s
   PASS  macros       11 of 11 items passed, 533 s
   PASS  clocks       13 of 13 items passed, 534 s
   PASS  constrained  19 of 19 items passed, 534 s
   PASS  exceptions   3 of 3 items passed, 534 s
   PASS  sdc          20 of 20 items passed, 535 s
   PASS  gatesim      22 of 22 items passed, 564 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  rtl          7 of 7 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 747 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 120 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jtr_top: 32 passed; not applicable: frozen, rebuilt

Not run in this release: timing of capture with ``test_mode`` high as a mode
of its own, the DRC deck's extra rules, which sign-off leaves out at a release
of over 10,000 cells, and the deck's density rules, which sign-off did not
check at either level. The whole sign-offs of the same layouts without
``--release``, the top's in ``runs/closure.rst`` and the partition's at commit
03512d1, ran the extra rules and passed them.
