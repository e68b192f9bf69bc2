Release 1.3
===========

Release 1.3 is commit c8a4be7. It adds ``CTRL.HOLD`` to the routed 1.2 top in
metal alone, from six of its spare cells (``runs/eco2.rst``). From a fresh
checkout of it into an empty build folder, with an empty ``HOME``, we ran
``make signoff SIGNOFF_FLAGS=--release``, which rebuilds the partition, the 1.2
top and the ECO'd 1.3 top from synthesis to GDS, rebuilds release 1.1's
layouts from commit f253d90, signs off ``jtr_path``, ``jtr_top_12`` and
``jtr_top_13`` with ``signoff run --release`` and runs our own checks of the
1.3 build. ``make handoff`` and ``make compare-manifests`` ran in the same
checkout, and ``.ci/run`` from another fresh checkout of the same commit, also
with an empty ``HOME``.

Release 1.3 is not signed off at ``jtr_top_13``. Under ``--release`` nothing
may be open, and sign-off's ``equiv`` leaves the 44 register bits of
``u_decouple.pair[0][1]`` and ``pair[1][1]`` undecided against the fresh
synthesis of the patched RTL, as in every run since the ECO
(``runs/eco2.rst``, Equivalence). The item stands in ``signoff/pending`` with a
``tool:`` reason; ``make top13-equivalence`` proves every register of the
routed 1.3 top, these included, against the patched RTL, and passed in this
run. Every other check of the three levels passed, and so did every one of
our own. ``make signoff`` therefore ends in exit 2, with one of its 21 items
failed.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - ``jtr_path`` and ``jtr_top_12`` SIGNOFF PASS, ``jtr_top_13`` SIGNOFF
       FAIL on ``equiv`` alone (32 checks passed), every own check passed;
       not signed off
     - 8,226 s
   * - ``make handoff``
     - PASS, 26 files in the manifest (``runs/handoff_manifest_1.3.txt``)
     - 14 s, on the built layouts
   * - ``make compare-manifests``, against 1.2's manifest
     - PASS, the 11 partition files and 2 constraint files the same
     - under a second
   * - ``.ci/run``
     - 6 steps passed
     - 982 s, beside the first run below

Two runs were made from fresh checkouts of c8a4be7. The first lay outside the
project's folder, with no specification lock beside it, so sign-off's ``lock``
check was not applicable at any level (it found no lock to compare with);
otherwise its verdicts were those above, in 7,754 s. The
second, recorded here, lay beside the lock, and ``lock`` passed at each level.
Both runs' hand-off manifests are the same but for the merged GDS, whose
records differ only in the write times of the library and of its 275
structures (GDS records BGNLIB and BGNSTR); the manifest of the second run is
``runs/handoff_manifest_1.3.txt``. ``.ci/run`` passed again at commit 078df46,
after the first records, in 1,068 s.

The 1.3 top of both runs has a DEF with the SHA-256 ``2228cb22...`` and a
netlist with ``035e08c9...``, the same as a build of commit 4e996c1 in the
working checkout; the build of commit 273a982 that gave ``runs/eco2.rst`` is
not kept, and its hashes were not written down. The
1.2 top's DEF and netlist are those of release 1.2 (``8670899a...``,
``e463ed1e...``). The figures agree with the earlier build's: flat timing gave
+0.277 and +0.061 ns in func and +27.074 and +0.030 ns in shift, and the clock
figures a mean arrival of 1.522 ns at slow with interface skew of 73 to 77 ps.
Sign-off's ``record`` check compared the figures of each level with
``runs/signoff.csv`` and passed. The partition's abstract, Liberty, netlist,
SPEF and SDC are those of releases 1.0 to 1.2, as the manifest comparison
shows. The top's netlist, SPEF, resolved SDC, GDS, flat timing reports and bus
table differ from 1.2's, as they must.

Summary of ``make signoff``:

.. code-block:: text

   build                PASS    722 s
   signoff jtr_path     PASS   1047 s  SIGNOFF PASS
   signoff jtr_top_12   PASS   1641 s  SIGNOFF PASS
   signoff jtr_top_13   FAIL   2283 s  SIGNOFF FAIL
   flat-timing          PASS     61 s
   clock-figures        PASS     32 s
   spare-cells-12       PASS     10 s
   spare-cells-13       PASS     10 s
   eco-plan             PASS     18 s
   scan-sim             PASS     13 s
   xcheck-12            PASS      0 s
   xcheck-13            PASS      2 s
   check-floorplan      PASS      8 s
   check-targets        PASS     14 s
   check-views          PASS     29 s
   check-lef            PASS      4 s
   bus-routes           PASS     16 s
   path-record          PASS     62 s
   fold-compare         PASS      3 s
   equivalence-12       PASS   1121 s
   equivalence-13       PASS   1130 s
   jtr_path: SIGNOFF PASS jtr_path: 30 passed; not applicable: frozen, rebuilt, levels, goals
   jtr_top_12: SIGNOFF PASS jtr_top_12: 33 passed; not applicable: rebuilt
   jtr_top_13: SIGNOFF FAIL jtr_top_13 (not signed off): 32 passed; failed: equiv; not applicable: rebuilt
   signoff: not signed off, 1 of 21 items failed or did not run (SIGNOFF OPEN counts as not signed off)

Check lines of ``jtr_top_13``, without their notes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 172 s
   PASS  crossings    5 of 5 items passed, 183 s
   PASS  frozen       9 of 9 items passed, 184 s
   PASS  placement    3 of 3 items passed, 373 s
   PASS  grid         7 of 7 items passed, 504 s
   PASS  lvs          11 of 11 items passed, 862 s
   PASS  parasitics   3 of 3 items passed, 985 s
   PASS  electrical   19 of 19 items passed, 985 s
   PASS  slack        45 of 45 items passed, 986 s
   PASS  corners      12 of 12 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  routing      6 of 6 items passed, 1188 s
   PASS  bench        15 of 15 items passed, 1189 s
   PASS  macros       11 of 11 items passed, 1193 s
   PASS  power        3 of 3 items passed, 1220 s
   PASS  coverage     3 of 3 items passed, 1223 s
   PASS  clocks       13 of 13 items passed, 1261 s
   PASS  constrained  19 of 19 items passed, 1261 s
   PASS  exceptions   3 of 3 items passed, 1261 s
   PASS  sdc          20 of 20 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 1298 s
   PASS  gatesim      24 of 24 items passed, 1326 s
   PASS  rtl          7 of 7 items passed, 1369 s
   ERROR equiv        5 of 6 items passed, 1536 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 634 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL jtr_top_13 (not signed off): 32 passed; failed: equiv; not applicable: rebuilt

``equiv`` reported: ``44 of 1247 registers' next states are undecided:
u_decouple.pair[0][1][10], ...``, with the pending row's reason shown beside
it.

Our two full equivalence proofs took 1,121 and 1,130 s of make's time (the
checker's own wall time 1,115 and 1,121 s, on four threads, up to 4.3 GB),
where the 1.2 release run gave 15 s for the 1.2 top's. The 1.2 top's netlist in
that proof is release 1.2's, byte for byte. The cause of the slower search is
not traced; the checker's budget is 1,800 s.

The partition's timing views are written one corner a session (``make
views``), so the fast view keeps its own clock-to-output: 0.72 ns at the
smallest load and slew on ``xo_iq[3]``, against 1.81 ns in the slow view.
