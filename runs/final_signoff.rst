Whole sign-off at commit 03512d1
================================

The top has since been closed again and released (``runs/closure.rst``,
``runs/release_1.0.rst``). This record keeps the first whole sign-off.

``make signoff`` from the committed files at commit 03512d1 (run record written with
``--record`` into ``runs/signoff.csv``). The check lines of each level, as sign-off printed
them, without its notes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  placement    3 of 3 items passed, 111 s
   PASS  crossings    2 of 2 items passed, 144 s
   PASS  routing      6 of 6 items passed, 181 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  antenna      1 of 1 items passed, 296 s
   PASS  bench        14 of 14 items passed, 296 s
   PASS  lvs          10 of 10 items passed, 377 s
   PASS  equiv        6 of 6 items passed, 491 s
   PASS  macros       7 of 7 items passed, 604 s
   PASS  coverage     3 of 3 items passed, 606 s
   PASS  power        3 of 3 items passed, 621 s
   PASS  parasitics   3 of 3 items passed, 638 s
   PASS  electrical   19 of 19 items passed, 638 s
   PASS  corners      12 of 12 items passed, 638 s
   PASS  slack        42 of 42 items passed, 638 s
   PASS  ir           2 of 2 items passed, 659 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  exceptions   3 of 3 items passed, 693 s
   PASS  clocks       10 of 10 items passed, 694 s
   PASS  constrained  19 of 19 items passed, 694 s
   PASS  sdc          20 of 20 items passed, 694 s
   PASS  gatesim      22 of 22 items passed, 713 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  rtl          7 of 7 items passed, 819 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jtr_path: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  placement    3 of 3 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  grid         7 of 7 items passed, 237 s
   PASS  bench        14 of 14 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  crossings    5 of 5 items passed, 314 s
   PASS  electrical   19 of 19 items passed, 314 s
   PASS  slack        45 of 45 items passed, 315 s
   PASS  power        3 of 3 items passed, 338 s
   PASS  corners      12 of 12 items passed, 347 s
   PASS  clocks       13 of 13 items passed, 354 s
   PASS  constrained  19 of 19 items passed, 355 s
   PASS  exceptions   3 of 3 items passed, 356 s
   PASS  sdc          20 of 20 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  routing      6 of 6 items passed, 366 s
   PASS  macros       11 of 11 items passed, 366 s
   PASS  rtl          7 of 7 items passed, 422 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  lvs          11 of 11 items passed, 703 s
   PASS  gatesim      22 of 22 items passed, 906 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jtr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Our own checks in the same run:

.. code-block:: text

   build                PASS      3 s
   signoff jtr_path     PASS    822 s  SIGNOFF PASS
   signoff jtr_top      PASS   1097 s  SIGNOFF PASS
   flat-timing          PASS      2 s
   scan-sim             PASS      5 s
   xcheck               PASS      0 s
   check-floorplan      PASS      4 s
   check-targets        PASS      5 s

   mode   corner      setup  setup TNS      hold  hold TNS  skew u_path0..3 (ns)
   func   slow        0.277      0.000     0.244     0.000  0.079 0.078 0.087 0.078
   func   fast        2.767      0.000     0.061     0.000  0.070 0.065 0.072 0.067
   shift  slow       27.168      0.000     0.244     0.000  0.079 0.078 0.087 0.078
   shift  fast       28.813      0.000     0.061     0.000  0.070 0.065 0.072 0.067

Clean checkout
--------------

The same command from a fresh checkout of commit 0c7e803 into an empty folder,
with no build folder, rebuilt both levels in 137 s (DEFs identical to the run
above) and signed them off, with the record compared this time:

.. code-block:: text

   build                PASS    137 s
   signoff jtr_path     PASS    809 s  SIGNOFF PASS
   signoff jtr_top      PASS   1102 s  SIGNOFF PASS
   flat-timing          PASS     20 s
   scan-sim             PASS      5 s
   xcheck               PASS      0 s
   check-floorplan      PASS      3 s
   check-targets        PASS      4 s
   jtr_path: SIGNOFF PASS jtr_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   jtr_top: SIGNOFF PASS jtr_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: both levels SIGNOFF PASS and every check passed

``make ci`` from a fresh checkout of the same commit, with an empty HOME, passed
in 360 s (sign-off checks 285 s, flow 16 s, equivalence 18 s, early sign-off
34 s, floorplan 7 s).
