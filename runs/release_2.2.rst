Release 2.2
===========

Release 2.2 mends the timing loops so that the four antennas settle on one
symbol. Only the top was laid out again, at the 2.1 floorplan, pins, grades
and port budgets; the partition's RTL, constraints and flow are unchanged, and
its layout came out byte for byte as 2.1's.

Cause and mend
--------------

Lock points repeat every symbol (8192 in the tracker's units), and the
tracker's range of -4096 to 8191 holds two of them for delays outside 0 to 1
sample. Each antenna's loop settled on its own nearest lock point. Antennas
sampled about one sample late (0.97 to 1.03 samples) start half a symbol from
both of theirs, so some went up and some down; and without a preamble,
acquisition could carry one loop past a midpoint. Only a skip moved one
antenna a symbol against the others, and without a rate offset none came, so
one stream reached the east port a symbol off the others for good.

Before each update the tracker now brings the antennas to one symbol, from the
registered phases. The anchor is the first antenna in 0 to 4095, the part of
the range with one lock point a symbol; an antenna more than half a symbol from
it moves one symbol towards it. Without an anchor, antennas at 4096 or above
move down when some antenna lies below zero, and when all lie below zero and
one has been pushed below -4096 by 16 updates in a row, all move up. Two
integrator rules go with it. A loop still moving down must not be lifted past
the lower end, which stops it, so an antenna moves up only while its
integrator is not negative; and at the lower end the integrator is kept at zero
or above, where release 2.1 held it on a negative error, since a negative
integrator there is wind-up that carries the loop past its lock point once it
is lifted. The decision flips bit 13 of the phase that enters the step adder,
so the latencies (22 and 20 cycles, 10 cycles) and the throughput are as
before. ``make tracker-probe`` compares the tracker alone with the
specification's arithmetic on 200,000 random updates, which reach each of its
46 branches 416 times or more, and found 0 mismatches (*Verification*, Phase
tracker alone).

In the reference model's trials (``runs/loop_trials_2.2.rst``) every signal of
the defect's two kinds now ends on one symbol and locked: 24 of 24 of the first
kind against 5 with 2.1's loops, and 40 of 40 of the second against 37. A wide
spread straddling one sample locked 24 of 24 against 0. Without the integrator
rules the join made things worse than 2.1 in several kinds. Without a
preamble at 500 ppm the loops lock later than 2.1's (28 of 40 within 8,000
cycles against 35), since a loop that the lower end has stopped is lifted to
the anchor's symbol sooner.

Tests
-----

The bench gains run ``align`` with the defect's two cases (``align``: 0.97 +
0.02k samples late with 500 corner-point symbols; ``align_acquire``: 0.30 +
0.02k late, no preamble; both at exactly two samples a symbol). Built against
the RTL of 4f9463a it fails:

.. code-block:: text

   align: 3997 words compared, 3659 differ
   ERROR ... align: streams on different symbols at the east port, shifts -1 -1 0 -1 against the model

and on the mended RTL it passes with every word equal and shifts 0 0 0 0. The
sign-off fault ``antennas_not_joined`` (the tracker without the join) failed
``test=align`` in both top configurations of the run below.

Three runs relied on what the join removes and were reworked with their
checks kept (*Verification*, Runs reworked for the join). ``latency`` reaches
the oldest and newest bases in separate passes, ``clamp`` runs all four lock
points below -4096, and case ``drift`` was drawn again in one piece at 12,000
lines with the same seed. Release 2.1's drift data no longer meets the skip
bar: without a preamble antenna 1 wanders until about line 8,500, and the
joins take the place of two skips meanwhile (1 skip against 3.00 expected).
That data is kept as case ``drift_kept``, whose run is a listed miss of
``tb/run_verilator.sh``, outside sign-off. Sign-off allows twelve bench runs,
so ``core_reset`` and ``axi_reset`` now run chained at the top.

Sign-off
--------

From a fresh clone of 861af07 with an empty build folder and an empty ``HOME``
we ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt both levels from
synthesis to GDS, signed off the four configurations and ran our own checks.
``--record`` wrote the new figures to ``runs/signoff.csv``, since the top's
new layout moved them, so the ``record`` check reads N/A. ``make handoff`` and
``make compare-manifests`` against 2.1's manifest, with the top allowed to
change (``TOP_CHANGED=yes``, no ``REBUILT``, as ``signoff.mk`` now sets them),
ran in the same checkout afterwards, and ``.ci/run`` from another fresh clone
of the same commit with an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at all four configurations, every own check passed,
       "every level SIGNOFF PASS and every check passed"
     - 5,593 s
   * - ``make handoff``
     - PASS, 33 files (``runs/handoff_manifest_2.2.txt``)
     - 7 s, on the built layouts
   * - ``make compare-manifests`` against 2.1's hand-off
     - PASS: the partition's eleven files and the top's two constraint files
       the same byte for byte, the top's files different as allowed
     - under a second
   * - ``.ci/run``
     - 7 steps passed
     - 492 s

Summary of ``make signoff``:

.. code-block:: text

   build                PASS    195 s
   signoff jtr_path_146 PASS   1153 s  SIGNOFF PASS
   signoff jtr_path     PASS   1149 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   1613 s  SIGNOFF PASS
   signoff jtr_top      PASS   1284 s  SIGNOFF PASS
   flat-timing          PASS     21 s
   flat-timing-133      PASS     21 s
   clock-figures        PASS      9 s
   spare-cells          PASS      2 s
   scan-sim             PASS      3 s
   xcheck               PASS      0 s
   reset-crossings      PASS      3 s
   check-floorplan      PASS      2 s
   floorplan-1.3        PASS     27 s
   check-targets        PASS      3 s
   check-views          PASS     11 s
   check-lef            PASS      1 s
   check-lef-top        PASS      2 s
   bus-routes           PASS      5 s
   path-record          PASS     26 s
   boundary-record      PASS      2 s
   equivalence          PASS     14 s
   retimed-equivalence  PASS     47 s

Figures of the four configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Power
     - IR drop, VDD and VSS
   * - ``jtr_path_146``
     - +0.039 ns
     - +0.094 ns
     - 27.3 mW
     - 0.051%, 0.048%
   * - ``jtr_path``
     - +0.722 ns
     - +0.094 ns
     - 24.8 mW
     - 0.046%, 0.043%
   * - ``jtr_top_146``
     - +0.252 ns
     - +0.100 ns
     - 134.6 mW
     - 0.070%, 0.074%
   * - ``jtr_top``
     - +0.935 ns
     - +0.100 ns
     - 122.4 mW
     - 0.063%, 0.067%

The partition's figures are those of 2.1. The top has 19,639 logic cells
(20,006 synthesized, 1,276 registers with the tracker's 20 count bits), 562
more than 2.1, so the block has 89,323. In 2.1 the top gave +0.251 and
+0.934 ns, hold +0.058 ns and 134.0 and 121.8 mW. Flat timing gave +0.125 and
+0.808 ns setup and +0.074 ns hold (func) and +0.076 ns (shift); the top's
mean clock arrival at slow is 1.457 ns (``make clock-figures``), sign-off's
``clk`` latency 1.508 ns, and the interface skew at most 46 ps. After global
routing the top had +0.144 ns at slow with no overflow. The spare stage placed
34 complete clusters, 2.29% of the top's 25,294 cells, every top register
within 182.1 um of one and every loop filter register within 200 um of three.
``make check-views`` gives the west samples' view offset as 92.7 ps at slow
(limit 100 ps, 84.5 ps in 2.1). The eight top scan chains have 846 flops each.
SHA-256 of the routed files (first eight digits): top DEF 42ac6b77, top
netlist 2ecbcc02, top GDS 6576ce52; partition DEF 7d062cc4, netlist 8d96ae0f
and GDS a7ecab70, as in 2.1.

Coverage of the top at both grades: lines 602 of 603, branches 249 of 254.
Beside 2.1's four (the loop filter's step and integrator saturation, line 23
and 30, and ``PATH_OFFSET`` 255), the new count's hold at 16
(``jtr_phase_tracker.sv`` line 145, an antenna pushed below the end a
seventeenth time in a row) is not reached. Mutants 29 of 30 and 18 of 20
caught, the survivors those of 2.0 and 2.1 (bit 3 of the Farrow filter's
pending count less one stuck at 0, the equalizer's ``sum_valid`` without
reset); the partition caught 30 of 30 and 20 of 20. The ten faults of each
top configuration were caught. The full proof of the routed top took 14 s.

Release run
-----------

From a fresh clone of b44df0e, which holds the records above and whose
layout inputs are those of 861af07, with an empty build folder and an empty
``HOME``, we ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt both
levels, and every routed file came out byte for byte as in the run of record
(the SHA-256 digits above). Each configuration gave SIGNOFF PASS with nothing
open, and its ``record`` check found every figure equal to
``runs/signoff.csv``. ``make handoff`` and ``make compare-manifests`` passed
again in the same checkout, and the 33 files of the manifest equal the run of
record's but for the bus-route reports, whose first line names the checkout.

.. code-block:: text

   build                PASS    258 s
   signoff jtr_path_146 PASS   1157 s  SIGNOFF PASS
   signoff jtr_path     PASS   1084 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   1856 s  SIGNOFF PASS
   signoff jtr_top      PASS   2037 s  SIGNOFF PASS
   ...
   equivalence          PASS   1122 s
   retimed-equivalence  PASS    102 s
   signoff: every level SIGNOFF PASS and every check passed

The run took 7,969 s, against 5,593 s for the run of record. Most of the
difference is the full proof of the routed top, 1,122 s against 14 s on the
same netlist, whose cause is not known (``tools/README.rst``), and the top's
sign-offs, 1,856 and 2,037 s against 1,613 and 1,284 s. The boundary,
bus-route, path and view records in ``runs/`` are this run's. They differ from
the run of record's only in the checkout that they name, and the view record
also in the exceptions' reasons, which now give 2.2's offsets.

After the release run
---------------------

- The kit's stricter antenna deck passed on the release run's top GDS with
  no item, and with a floor of 50 gave a worst metal ratio of 197.9 against
  200 (``runs/antenna_strict.rst``, Release 2.2).
- The four-state simulator passed its whole list of 20 runs on the final RTL
  and cases at both periods (``make sim``, *Verification*, Antennas on one
  symbol).
- ``make tracker-probe`` and its selftest were added and passed (*Verification*,
  Phase tracker alone). They run in CI, and ``.ci/run`` passed from a fresh
  clone of c883ef3 with an empty ``HOME``: 8 steps, 812 s, beside the release
  run.

Not run or not checked
----------------------

- ``drift_kept`` fails, as a listed miss, and the slower acquisition without a
  preamble stands in the README's open points.
