Release 2.0
===========

Release 2.0 is commit 28cf747: the 1.3 block, cycle for cycle, at 146.3 MHz
(``clk`` 6.835 ns), with both levels laid out again, and the same layouts
signed off at 133 MHz. From a fresh checkout of it beside the specification
lock, into an empty build folder and with an empty ``HOME``, we ran ``make
signoff SIGNOFF_FLAGS=--release``. It rebuilds both levels from synthesis to
GDS, signs off ``jtr_path_146``, ``jtr_path``, ``jtr_top_146`` and ``jtr_top``
with ``signoff run --release`` and runs our own checks on that build. ``make
handoff`` and ``make compare-manifests`` ran in the same checkout, and
``.ci/run`` from another fresh checkout of the same commit, also with an empty
``HOME``.

Release 2.0 is signed off: every level gave SIGNOFF PASS with nothing open,
and every one of our own checks passed.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS at all four configurations, every own check passed,
       "every level SIGNOFF PASS and every check passed"
     - 7,793 s
   * - ``make handoff``
     - PASS, 31 files in the manifest (``runs/handoff_manifest_2.0.txt``)
     - 33 s, on the built layouts
   * - ``make compare-manifests``, against 1.3's manifest
     - PASS, every difference listed as a rebuilt hand-off's: the partition's
       shift SDC and the top's shift SDC the same, the rest laid out again or
       added for a grade
     - under a second
   * - ``.ci/run``
     - 6 steps passed
     - 727 s

The release build's routed DEFs and netlists of both levels have the same
SHA-256 as the build of 58dc7e4 in the working checkout (top DEF
``434a39a9...``, top netlist ``2e193b8d...``, partition DEF ``ba9ae69f...``,
partition netlist ``fe94bfb9...``), so the figures of ``runs/grade_146.rst``
hold for the release. Sign-off's ``record`` compared each level's figures
with ``runs/signoff.csv``, which the runs of 58dc7e4 wrote, and passed, and
``lock`` found none of the 13 locked files missing or changed.

Summary of ``make signoff``:

.. code-block:: text

   build                PASS    308 s
   signoff jtr_path_146 PASS   1052 s  SIGNOFF PASS
   signoff jtr_path     PASS   1017 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   2009 s  SIGNOFF PASS
   signoff jtr_top      PASS   1867 s  SIGNOFF PASS
   flat-timing          PASS     49 s
   flat-timing-133      PASS     48 s
   clock-figures        PASS     21 s
   spare-cells          PASS      8 s
   scan-sim             PASS     10 s
   xcheck               PASS      1 s
   check-floorplan      PASS      6 s
   floorplan-1.3        PASS     69 s
   check-targets        PASS     12 s
   check-views          PASS     26 s
   check-lef            PASS      3 s
   bus-routes           PASS     12 s
   path-record          PASS     60 s
   fold-compare         PASS      3 s
   equivalence          PASS   1121 s
   retimed-equivalence  PASS     91 s
   jtr_path: SIGNOFF PASS jtr_path: 30 passed; not applicable: frozen, rebuilt, levels, goals
   jtr_path_146: SIGNOFF PASS jtr_path_146: 30 passed; not applicable: frozen, rebuilt, levels, goals
   jtr_top: SIGNOFF PASS jtr_top: 32 passed; not applicable: frozen, rebuilt
   jtr_top_146: SIGNOFF PASS jtr_top_146: 32 passed; not applicable: frozen, rebuilt
   signoff: every level SIGNOFF PASS and every check passed

Check lines of ``jtr_top_146``, without their notes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  placement    3 of 3 items passed, 376 s
   PASS  crossings    5 of 5 items passed, 406 s
   PASS  grid         7 of 7 items passed, 425 s
   PASS  parasitics   3 of 3 items passed, 440 s
   PASS  electrical   19 of 19 items passed, 446 s
   PASS  slack        45 of 45 items passed, 447 s
   PASS  corners      12 of 12 items passed, 456 s
   PASS  routing      6 of 6 items passed, 818 s
   PASS  power        3 of 3 items passed, 1233 s
   PASS  constrained  19 of 19 items passed, 1264 s
   PASS  clocks       13 of 13 items passed, 1264 s
   PASS  exceptions   3 of 3 items passed, 1264 s
   PASS  sdc          20 of 20 items passed, 1264 s
   PASS  coverage     3 of 3 items passed, 1290 s
   PASS  bench        15 of 15 items passed, 1317 s
   PASS  ir           2 of 2 items passed, 1317 s
   PASS  lvs          11 of 11 items passed, 1360 s
   PASS  macros       11 of 11 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 1378 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  rtl          7 of 7 items passed, 1408 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 380 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jtr_top_146: 32 passed; not applicable: frozen, rebuilt

Figures of the release run, at 6.835 ns and 7.518 ns:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Static IR drop, VDD and VSS
   * - ``jtr_path_146``
     - +0.052
     - +0.091
     - 26.8
     - 0.036%, 0.052%
   * - ``jtr_path``
     - +0.735
     - +0.091
     - 24.4
     - 0.033%, 0.047%
   * - ``jtr_top_146``
     - +0.269
     - +0.094
     - 131.3 with the partitions
     - 0.061%, 0.065%
   * - ``jtr_top``
     - +0.952
     - +0.094
     - 119.4 with the partitions
     - 0.056%, 0.059%

What this run did not cover, or left as a weakness:

- The stricter antenna deck is not part of ``make signoff``. It ran on the
  build of 58dc7e4 (``make antenna-strict``, 1,797 s) and found no item, and
  again after the release with a floor of 50, which put the worst ratio at
  199.2 (``runs/antenna_strict.rst``, Release 2.0).
- The top's mutant draw at 146.3 MHz left one mutant of 30 and two of 20
  control mutants alive (*Verification*, Release 2.0).
- The merged GDS of this run held its write times, so its hash differed from
  build to build; the DEFs and netlists above are the same. From de81af9 on the
  stream writes zero time stamps (After the release).

After the release
-----------------

The commits after 28cf747 change no layout. Three of them change what the
build delivers, and the rest are records:

- e13bf47 adds the routed top's abstract to the hand-off (``lef/jtr_top.lef``,
  TopMetal2 open between the supply straps) with its check, ``make
  check-lef-top``, which ``make signoff`` and ``make handoff`` run; its selftest
  rejected a moved pin, a dropped Metal4 obstruction and an obstructed TopMetal2
  (*Integration notes*, Release 2.0). ``make compare-manifests`` now compares
  with this release's manifest.
- de81af9 writes the GDS with zero time stamps, so the same layout gives the
  same GDS: two streams of the routed partition had the same SHA-256, and
  every record but the BGNLIB and BGNSTR time stamps was that of the earlier
  stream.
- ``runs/view_vs_flat.rst`` is now the record that ``make check-views`` wrote
  in the release run; before, it held the 1.3 build's.
- ``make top-equivalence-selftest`` on the routed 2.0 top ended in exit 1
  after 14 s and named the changed gate (``tools/README.rst``).

From a fresh checkout of 99fc7f0 beside the specification lock, into an empty
build folder and with an empty ``HOME``, ``make signoff
SIGNOFF_FLAGS=--release`` passed again in 7,708 s, and ``make handoff`` and
``make compare-manifests`` passed in the same checkout. ``.ci/run`` passed from
another fresh checkout of 99fc7f0 with an empty ``HOME`` (6 steps, 697 s), and
again at 51cfecf, after the records that followed (6 steps, 717 s).

.. code-block:: text

   build                PASS    341 s
   signoff jtr_path_146 PASS   1046 s  SIGNOFF PASS
   signoff jtr_path     PASS    977 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   1866 s  SIGNOFF PASS
   signoff jtr_top      PASS   1827 s  SIGNOFF PASS
   flat-timing          PASS     60 s
   flat-timing-133      PASS     63 s
   clock-figures        PASS     26 s
   spare-cells          PASS      9 s
   scan-sim             PASS     11 s
   xcheck               PASS      0 s
   check-floorplan      PASS      8 s
   floorplan-1.3        PASS     75 s
   check-targets        PASS     13 s
   check-views          PASS     32 s
   check-lef            PASS      4 s
   check-lef-top        PASS      9 s
   bus-routes           PASS     14 s
   path-record          PASS     71 s
   fold-compare         PASS      2 s
   equivalence          PASS   1124 s
   retimed-equivalence  PASS    130 s
   jtr_path: SIGNOFF PASS jtr_path: 30 passed; not applicable: frozen, rebuilt, levels, goals
   jtr_path_146: SIGNOFF PASS jtr_path_146: 30 passed; not applicable: frozen, rebuilt, levels, goals
   jtr_top: SIGNOFF PASS jtr_top: 32 passed; not applicable: frozen, rebuilt
   jtr_top_146: SIGNOFF PASS jtr_top_146: 32 passed; not applicable: frozen, rebuilt
   signoff: every level SIGNOFF PASS and every check passed

   handoff: 33 files in build/handoff/MANIFEST
   handoff: PASS
   compare-manifests: PASS, every partition and constraints file the same; the same: 11 partition, 2 constraints, 0 gds, 15 top, 0 build reports, 0 top abstract

Sign-off's ``lock`` (3 of 3) and ``record`` (17 of 17 at each partition
configuration, 18 of 18 at each top) passed at every level, so the figures
of the release stand. The build's routed DEFs and netlists have the SHA-256 of
the release run's (top DEF ``434a39a9...``, top netlist ``2e193b8d...``,
partition DEF ``ba9ae69f...``, partition netlist ``fe94bfb9...``). Its GDS files
(top ``7d705c61...``, partition ``1f6df84d...``) and the top's abstract
(``e49fbbeb...``) are byte for byte those that the working build made
separately from the same commit's scripts. The comparison with this release's
manifest found every partition, constraint and top file the same, the GDS
different, and the bus route reports different in the commit named in their
first line, and listed the two files of the abstract as added. Read record by
record, this GDS and the release hand-off's hold the same 6,407,792 records,
equal in all but the BGNLIB and BGNSTR time stamps. The manifest is
``runs/handoff_manifest_2.0_top_abstract.txt``.

Lines of the same run that the README's targets table quotes, from the top's
sign-off at 146.3 MHz (``size``, ``clocks``), ``make clock-figures`` at both
corners, ``make spare-cells`` and ``make flat-timing GRADE=133``:

.. code-block:: text

   size/cells: 18863 cells (at most 37500), buffers and ties aside; 25000 planned
   figure all_levels_cells: 88447
   figure clock_arrival_clk_func_slow_1p08V_125C_ns: 1.4739419377133105
   clock-figures slow: top registers: 1255, mean clock arrival 1.407 ns, earliest 1.178 ns, latest 1.451 ns
   clock-figures fast: top registers: 1255, mean clock arrival 0.572 ns, earliest 0.507 ns, latest 0.597 ns
   spare-cells: PASS, 34 complete clusters, 2.35% of the top's cells, every top register within 200 um
   flat-timing 133 func slow: setup: worst slack 0.938 ns, TNS 0.000 ns

The figures are from sign-off's report of ``jtr_top_146``. The partitions'
part of the size, 4 x 17,396 cells, is the ``logic_cells`` figure of
``jtr_path_146``.


Whole sign-off at 6b6412f
-------------------------

The commits from f3f0a38 to 6b6412f add ``make boundary-record`` to ``make
signoff`` (18 own checks) and change comments, file headers and the flow's
unused build-folder variant, with no flow command changed. From a fresh
checkout of 6b6412f into an empty build folder and with an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--release`` passed in 7,884 s, and ``make
handoff`` (33 files) and ``make compare-manifests`` passed in the same
checkout in 29 s:

.. code-block:: text

   build                PASS    398 s
   signoff jtr_path_146 PASS   1037 s  SIGNOFF PASS
   signoff jtr_path     PASS   1174 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   1899 s  SIGNOFF PASS
   signoff jtr_top      PASS   1832 s  SIGNOFF PASS
   boundary-record      PASS     11 s
   equivalence          PASS   1122 s
   retimed-equivalence  PASS     94 s
   signoff: every level SIGNOFF PASS and every check passed

   compare-manifests: PASS, every partition and constraints file the same; the same: 11 partition, 2 constraints, 0 gds, 15 top, 0 build reports, 0 top abstract

The other 15 own checks passed as in the run of 99fc7f0. The routed DEFs,
netlists and GDS files have the SHA-256 of the release run's and of 99fc7f0's
(top DEF ``434a39a9...``, top netlist ``2e193b8d...``, partition DEF
``ba9ae69f...``, partition netlist ``fe94bfb9...``, top GDS ``7d705c61...``,
partition GDS ``1f6df84d...``), and the hand-off's manifest equals
``runs/handoff_manifest_2.0_top_abstract.txt`` in every line but the two bus
route reports, whose first line names the checkout's commit. Sign-off's
worst setup slacks are those of the release (+0.052, +0.735, +0.269 and
+0.952 ns at ``jtr_path_146``, ``jtr_path``, ``jtr_top_146`` and ``jtr_top``),
as is the top's power at 146.3 MHz (131.3 mW). ``runs/view_vs_flat.rst`` is
the record that ``make check-views`` wrote in this run. ``.ci/run`` passed from
another fresh checkout of 6b6412f with an empty ``HOME`` (6 steps, 732 s,
beside this run's build and sign-off).
