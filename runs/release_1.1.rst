Release 1.1
===========

Release 1.1 is commit f253d90. It adds the ``LOOP_INTEGRAL`` readback as ECO 1
on the released top (``runs/eco1.rst``). From a fresh checkout of it into an
empty build folder, with an empty ``HOME``, we ran ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilds both levels of release 1.0 from
synthesis to GDS and signs each off, runs our own checks of them, builds the
ECO on the released routed top and signs it off, and runs our own checks of
the ECO build, all with ``signoff run --release``. ``make eco1-handoff`` ran in
the same checkout, and ``.ci/run`` from a second fresh checkout of the same
commit, also with an empty ``HOME``. Nothing was open: there is no
``signoff/pending`` or ``tb/pending``, and the three reports give ``release``
true with no check left out.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - every level SIGNOFF PASS, every own check passed
     - 2,592 s
   * - ``make eco1-handoff``
     - PASS, 26 files in the manifest; every partition and constraint file
       the same as in 1.0
     - on the built layouts
   * - ``.ci/run``
     - 7 steps passed
     - 386 s

The layouts of release 1.0 came out byte for byte the same: the routed top's
netlist has the SHA-256 ``ff52aa72...`` and the partition's ``6ec74a06...`` of
``runs/handoff_manifest.txt``. The ECO'd top's DEF and netlist are the same as
those of the development build from which ``runs/eco1.rst`` was written.

Summary of ``make signoff``:

.. code-block:: text

   build                PASS    123 s
   signoff jtr_path     PASS    525 s  SIGNOFF PASS
   signoff jtr_top      PASS    913 s  SIGNOFF PASS
   flat-timing          PASS     30 s
   scan-sim             PASS      4 s
   xcheck               PASS      0 s
   check-floorplan      PASS      4 s
   check-targets        PASS      4 s
   check-views          PASS     14 s
   check-lef            PASS      3 s
   bus-routes           PASS      6 s
   path-record          PASS     34 s
   build-eco1           PASS     40 s
   signoff jtr_top_eco1 PASS    844 s  SIGNOFF PASS
   eco1-flat-timing     PASS     28 s
   eco1-scan-sim        PASS      4 s
   eco1-xcheck          PASS      1 s
   eco1-check-targets   PASS      7 s
   eco1-bus-routes      PASS      7 s
   jtr_path: SIGNOFF PASS jtr_path: 30 passed; not applicable: frozen, rebuilt, levels, goals
   jtr_top: SIGNOFF PASS jtr_top: 32 passed; not applicable: frozen, rebuilt
   jtr_top_eco1: SIGNOFF PASS jtr_top_eco1: 33 passed; not applicable: rebuilt

Check lines of ``jtr_top_eco1``, without their notes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  frozen       7 of 7 items passed, 146 s
   PASS  placement    3 of 3 items passed, 195 s
   PASS  crossings    5 of 5 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  antenna      1 of 1 items passed, 287 s
   PASS  electrical   19 of 19 items passed, 289 s
   PASS  slack        45 of 45 items passed, 289 s
   PASS  corners      12 of 12 items passed, 311 s
   PASS  clocks       13 of 13 items passed, 359 s
   PASS  constrained  19 of 19 items passed, 359 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  sdc          20 of 20 items passed, 359 s
   PASS  macros       11 of 11 items passed, 446 s
   PASS  lvs          11 of 11 items passed, 452 s
   PASS  routing      6 of 6 items passed, 479 s
   PASS  bench        15 of 15 items passed, 479 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  power        3 of 3 items passed, 518 s
   PASS  gatesim      24 of 24 items passed, 559 s
   PASS  drc          3 of 3 items passed, 570 s
   PASS  ir           2 of 2 items passed, 579 s
   PASS  rtl          7 of 7 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 740 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       7 of 7 items passed, 100 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jtr_top_eco1: 33 passed; not applicable: rebuilt

Its figures were those of the recording run in ``runs/eco1.rst``: 949 cells
added, 502 removed, 2,990 nets rerouted, setup +0.373 ns, hold +0.101 ns, IR
drop 0.116%, power 120.6 mW, mutants 29 of 30 and 18 of 20.

The comparison of the two hand-offs, as ``make eco1-handoff`` printed it
(``runs/handoff_manifest.txt`` against ``runs/handoff_manifest_1.1.txt``):

.. code-block:: text

   differs  checks/bus_routes.rst (7034 to 7051 bytes), allowed: the top was rebuilt
   differs  checks/bus_routes.txt (3290 to 3307 bytes), allowed: the top was rebuilt
   same     checks/check_lef.txt
   differs  gds/jtr_top.gds (58070188 to 59887200 bytes), allowed: the top's layout changed, and its header holds the date it was written
   same     lef/jtr_path.lef
   same     lib/jtr_path_fast.lib
   same     lib/jtr_path_slow.lib
   same     lib/jtr_path_typ.lib
   same     netlist/jtr_path.v
   differs  netlist/jtr_top.v (2455020 to 2522143 bytes), allowed: the top was rebuilt
   same     sdc/jtr_path_func.sdc
   same     sdc/jtr_path_shift.sdc
   same     sdc/jtr_top_func.sdc
   differs  sdc/jtr_top_func_resolved.sdc (145849 to 145103 bytes), allowed: the top was rebuilt
   same     sdc/jtr_top_shift.sdc
   differs  sdc/jtr_top_shift_resolved.sdc (141869 to 146033 bytes), allowed: the top was rebuilt
   same     spef/jtr_path_fast.spef
   same     spef/jtr_path_slow.spef
   same     spef/jtr_path_typ.spef
   differs  spef/jtr_top_fast.spef (32714237 to 36447696 bytes), allowed: the top was rebuilt
   differs  spef/jtr_top_slow.spef (32714237 to 36447696 bytes), allowed: the top was rebuilt
   differs  spef/jtr_top_typ.spef (32714236 to 36447695 bytes), allowed: the top was rebuilt
   differs  timing/flat_func_fast.rpt (42345 to 43400 bytes), allowed: the top was rebuilt
   differs  timing/flat_func_slow.rpt (47219 to 48321 bytes), allowed: the top was rebuilt
   differs  timing/flat_shift_fast.rpt (29928 to 30971 bytes), allowed: the top was rebuilt
   differs  timing/flat_shift_slow.rpt (30096 to 31120 bytes), allowed: the top was rebuilt
   compare-manifests: PASS, every partition and constraints file the same; the same: 11 partition, 2 constraints, 0 gds, 0 top

The top's files that differ are allowed to without being compared further: the
ECO changed them. The GDS of the partition goes into the top's merged GDS and
has no entry of its own.

CI summary of ``.ci/run``:

.. code-block:: text

   tools        PASS     0 s
   signoff      PASS   280 s
   eco1         PASS    29 s
   flow         PASS    16 s
   equivalence  PASS    19 s
   early        PASS    35 s
   floorplan    PASS     7 s
   total              386 s

After the release commit, ``make eco1-equivalence`` (added to ``tools/`` in
commit fe845dc, with no change to any input of ``make signoff``) proved the
ECO'd routed top, with ``scan_en`` held at 0 and the scan outputs taken off,
equal to the patched RTL, with the partitions and SRAMs as boxes and the
patched synthesis's stages as hints: ``Verdict: EQUIVALENT (exit 0)``, in
1,261 s on the development build, whose ECO'd netlist is the release build's.

Not run in this release: timing of capture with ``test_mode`` high as a mode
of its own, the DRC deck's density rules, and the stricter antenna deck, as
for release 1.0. The path record and the comparison of the partition's views
with flat timing ran on the released top only.
