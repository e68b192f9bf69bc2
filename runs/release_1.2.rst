Release 1.2
===========

Release 1.2 is commit b701478. It is the top's new base: the top laid out again
from its floorplan with the 1.1 function synthesized from the RTL, a clock
trunk laid out by plan and spare-cell clusters (``runs/base_1.2.rst``). From a
fresh checkout of it into an empty build folder, with an empty ``HOME``, we ran
``make signoff SIGNOFF_FLAGS=--release``, which rebuilds the partition and the
1.2 top from synthesis to GDS, rebuilds release 1.1's layouts from commit
f253d90 for the top's ``[frozen]`` table, signs off ``jtr_path`` and
``jtr_top_12`` with ``signoff run --release`` and runs our own checks of the
1.2 build. ``make handoff`` and ``make compare-manifests`` ran in the same
checkout, and ``.ci/run`` from a second fresh checkout of the same commit, also
with an empty ``HOME``. Nothing was open: there is no ``signoff/pending`` or
``tb/pending``, and both reports give ``release`` true with no check left out.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - every level SIGNOFF PASS, every own check passed
     - 1,753 s
   * - ``make handoff``
     - PASS, 26 files in the manifest (``runs/handoff_manifest_1.2.txt``)
     - on the built layouts
   * - ``make compare-manifests``, against 1.1's manifest
     - PASS, the 11 partition files and 2 constraint files the same
     - under a second
   * - ``.ci/run``
     - 6 steps passed
     - 339 s

The routed 1.2 top of the release run is byte for byte that of the build of
commit 9f43c8f from which ``runs/base_1.2.rst`` and the README's figures were
taken: the DEF has the SHA-256 ``8670899a...`` and the netlist ``e463ed1e...``
in both. The partition's abstract, Liberty, netlist, SPEF and SDC are those of
releases 1.0 and 1.1, as the manifest comparison shows. The top's netlist,
SPEF, resolved SDC, GDS and flat timing reports differ, as they must. The fold
comparison of this run is ``runs/fold_compare.rst``.

Summary of ``make signoff``:

.. code-block:: text

   build                PASS    258 s
   signoff jtr_path     PASS    453 s  SIGNOFF PASS
   signoff jtr_top_12   PASS    902 s  SIGNOFF PASS
   flat-timing          PASS     28 s
   clock-figures        PASS     14 s
   spare-cells          PASS      5 s
   scan-sim             PASS      5 s
   xcheck               PASS      0 s
   check-floorplan      PASS      5 s
   check-targets        PASS      6 s
   check-views          PASS     16 s
   check-lef            PASS      2 s
   bus-routes           PASS      8 s
   path-record          PASS     34 s
   fold-compare         PASS      2 s
   equivalence          PASS     15 s
   jtr_path: SIGNOFF PASS jtr_path: 30 passed; not applicable: frozen, rebuilt, levels, goals
   jtr_top_12: SIGNOFF PASS jtr_top_12: 33 passed; not applicable: rebuilt

Check lines of ``jtr_top_12``, without their notes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  bench        15 of 15 items passed, 77 s
   PASS  crossings    5 of 5 items passed, 85 s
   PASS  frozen       4 of 4 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  power        3 of 3 items passed, 230 s
   PASS  parasitics   3 of 3 items passed, 327 s
   PASS  electrical   19 of 19 items passed, 328 s
   PASS  slack        45 of 45 items passed, 328 s
   PASS  corners      12 of 12 items passed, 328 s
   PASS  drc          3 of 3 items passed, 458 s
   PASS  macros       11 of 11 items passed, 460 s
   PASS  routing      6 of 6 items passed, 515 s
   PASS  ir           2 of 2 items passed, 535 s
   PASS  clocks       13 of 13 items passed, 544 s
   PASS  constrained  19 of 19 items passed, 544 s
   PASS  exceptions   3 of 3 items passed, 544 s
   PASS  sdc          20 of 20 items passed, 544 s
   PASS  gatesim      24 of 24 items passed, 567 s
   PASS  lvs          11 of 11 items passed, 587 s
   PASS  rtl          7 of 7 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 141 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jtr_top_12: 33 passed; not applicable: rebuilt

The figures of the top's report are those of the ``--record`` run on the build
of 9f43c8f (``runs/signoff.csv``), which ``record`` compared: setup +0.519 ns
and hold +0.094 ns, 18,784 cells (86,820 with the partitions), 120.98 mW, and
the mean clock arrival on ``clk`` 1.592 ns at the slow corner.
