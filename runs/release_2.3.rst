Release 2.3
===========

Release 2.3 mends the timing loops so that a stream whose loop has locked keeps
its symbols. Only the top was laid out again, at the 2.2 floorplan, pins,
grades and port budgets; the partition's RTL, constraints and flow are
unchanged.

Cause and mend
--------------

Release 2.2's tracker decided its joins from the four phases alone at every
update, whatever the lock of each loop. Two faults followed from that.

- With every lock point at an end of the range (antennas about one sample
  late) and noise, 16 pushes in a row below -4096 read as a lock point below
  the range, and all four antennas moved up a symbol. They then lay at 4096
  or above, so the same update or one soon after took the skip, and a slot
  was dropped with no move of the interpolation points. Noise also carried
  the loops across 4096 and back. Each round cost every stream a symbol.
- An antenna still acquiring could be the anchor, or split the others, so
  the locked antennas were moved after it again and again.

Each loop filter now keeps an error level, the mean magnitude of its
decoupled error over about 256 updates (each error counted up to 255), and a
lock flag that sets below 11 LSB and clears above 15. The tracker keeps a
reference, the antenna that has stayed locked longest. Locked antennas on
another symbol are moved to the reference's; one whose phase would then leave
the range becomes the reference, and the next update moves the others. An
antenna that has not locked is left to acquire and moves only when an end of
the range stops it. All antennas move up only when every antenna on the
reference's symbol lies below zero and one that has not locked is held below
the lower end. The skip follows the antennas on the reference's symbol and
waits until they lie a quarter sample past 4096 (only a locked one at 8191
makes it at once), so they land a quarter sample above the lower end. The
decision still only flips bit 13 of the phase that enters the step adder, so
the latencies (22 and 20 cycles, 10 cycles) and the throughput are as before.

The first form compared every pair of phases for the locked antenna that
cannot move, and the top synthesized to 23,161 cells; its global route left
87 gcell edges beyond capacity around the loop logic. The reference takeover
and the 16-bit level brought it to 21,314 cells with no overflow. A first
trial of the skip let any antenna of the reference's group at 8191 make it,
and an unlocked one that wandered there made a locked antenna just below 4096
move on; only locked antennas do so now.

In the reference model's trials (``runs/loop_trials_2.3.rst``) no stream lost
a symbol after word 10,000 with the lock points at an end and noise (9 of 10
signals lost 1 to 8 under 2.2), and with one antenna acquiring every stream
locked and none was moved more than once (2 of 4 signals left an antenna
unlocked under 2.2). Leaving unlocked antennas alone costs one kind: with 0.9
to 1.2 samples of delay, one antenna stayed unlocked a symbol apart in 4 of
24 signals. Moving them as well slowed acquisition with a rate offset (23 of
40 drift signals within 8,000 cycles against 37).

Tests
-----

The bench gains run ``locked``, chained after ``align`` in sign-off, with two
cases drawn so that release 2.2's model loses or repeats a symbol on a locked
stream inside them: ``locked_noise`` (every lock point at an end, noise, 12,000
lines) and ``locked_acquire`` (403 ppm slow, one antenna acquiring, 16,000
lines). The generator writes for each stream the word from which its loop
counts as locked, the steps other than one transmitted symbol after it and the
moves allowed, and the bench checks them. ``drift_kept``, release 2.1's drift
data, meets its skip bar again and runs after ``drift``. Case ``hold`` has a
new part 0 (*Verification*, Clamps in the hold case). The sign-off fault
``lock_flags_ignored`` takes every antenna as locked. ``make tracker-probe``
plays 200,000 random updates on the tracker alone and reaches each of 99
branches 156 times or more with 0 mismatches (*Verification*, Phase tracker
alone).

In sign-off's bench all twelve runs passed at both grades. The two planted
faults of the loops are caught by other runs than ``align`` + ``locked``, which
passes on both: with the join removed ``skip`` + ``drift`` fails (``drift``
word 1305), and with every antenna taken as locked ``offsets`` fails (word 0).
So the locked cases show the defect of release 2.2 but do not tell the
lock-qualified join from a join of every antenna; that is a weakness of the
bench.

Equivalence
-----------

The error level's bit 13 resets to 1 (8192). The kit's only flip-flop with a
set pin is a scan flop that synthesis does not map a plain register to, so
synthesis stores these four bits as their complement, the top's only such
registers. The equivalence checker pairs registers by name and takes a
complement only where every clock and reset is plain, which the top's test-mode
reset bypass is not. The job that pairs every register therefore gives no
answer on the 2.3 top (``make top-equivalence-paired``, exit 2), and
``make top-equivalence`` now leaves the registers free: it proves the 161
outputs, the 1,900 partition and SRAM pins and three register inputs from the
first frame, with the checker's certificate (``tools/README.rst``, Equivalence
of the 2.3 top). Its selftest, one NAND2 of the routed top changed to a NOR2,
ends in exit 1 with that gate named.

Sign-off
--------

From a fresh clone of 1e3a317 with an empty build folder and an empty
``HOME`` we ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt both
levels from synthesis to GDS, signed off the four configurations and ran our
own checks. ``--record`` wrote the new figures to ``runs/signoff.csv``, so the
``record`` check reads N/A. ``make handoff`` and ``make compare-manifests``
against 2.2's manifest, with the top allowed to change, ran in the same
checkout afterwards, and ``.ci/run`` from another fresh clone of the same
commit with an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at all four configurations, every own check passed,
       "every level SIGNOFF PASS and every check passed"
     - 6,102 s
   * - ``make handoff``
     - PASS, 33 files (``runs/handoff_manifest_2.3.txt``)
     - on the built layouts
   * - ``make compare-manifests`` against 2.2's hand-off
     - PASS: the partition's eleven files and the top's two constraint files
       the same byte for byte, the top's files different as allowed
     - under a second
   * - ``.ci/run``
     - 8 steps passed
     - 612 s

Summary of ``make signoff``:

.. code-block:: text

   build                PASS    184 s
   signoff jtr_path_146 PASS   1141 s  SIGNOFF PASS
   signoff jtr_path     PASS   1238 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   1633 s  SIGNOFF PASS
   signoff jtr_top      PASS   1644 s  SIGNOFF PASS
   flat-timing          PASS     26 s
   flat-timing-133      PASS     24 s
   clock-figures        PASS     12 s
   spare-cells          PASS      3 s
   scan-sim             PASS      5 s
   xcheck               PASS      0 s
   reset-crossings      PASS      5 s
   check-floorplan      PASS      4 s
   floorplan-1.3        PASS     39 s
   check-targets        PASS      4 s
   check-views          PASS     12 s
   check-lef            PASS      2 s
   check-lef-top        PASS      3 s
   bus-routes           PASS      7 s
   path-record          PASS     29 s
   boundary-record      PASS      4 s
   equivalence          PASS     22 s
   retimed-equivalence  PASS     61 s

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
     - +0.330 ns
     - +0.049 ns
     - 136.5 mW
     - 0.074%, 0.060%
   * - ``jtr_top``
     - +1.013 ns
     - +0.049 ns
     - 124.2 mW
     - 0.067%, 0.055%

The partition's figures are those of 2.2, whose layout it rebuilt byte for
byte. The top has 21,095 logic cells (21,381 synthesized, 1,347 registers),
1,456 more than 2.2, so the block has 90,779. In 2.2 the top gave +0.252 and
+0.935 ns, hold +0.100 ns and 134.6 and 122.4 mW. The top's worst hold is in
the shift mode at the fast corner (+0.055 ns in the function mode). Flat
timing gave +0.125 and +0.808 ns setup and +0.093 ns hold in both modes; the
top's mean clock arrival at slow is 1.531 ns (``make clock-figures``, 1.457 ns
in 2.2), sign-off's ``clk`` latency 1.589 ns, and the interface skew 67 to
91 ps at slow and 33 to 38 ps at fast (46 ps at most in 2.2). After global
routing the top had +0.104 ns at slow with no overflow. The spare stage
placed 34 complete clusters, 2.15% of the top's 26,837 cells, every top
register within 180.2 um of one and every loop filter register within 200 um
of three. ``make check-views`` gives the west samples' view offset as 77.9 ps
at slow (limit 100 ps, 92.7 ps in 2.2). The eight top scan chains have 855
flops each but the last, which has 854 (846 in 2.2). At the clock 10% faster
(6.214 ns), a record with no limit, flat setup is -0.496 ns with 563 failing
endpoints (``runs/closed_paths_2.3.rst``). SHA-256 of the routed files (first
eight digits): top DEF 03ffc0ee, top netlist 5b84ac54, top GDS 46a6c007;
partition DEF 7d062cc4, netlist 8d96ae0f and GDS a7ecab70, as in 2.2.

Coverage of the top at both grades: lines 644 of 648, branches 270 of 276.
Not reached: the loop filter's step and integrator saturation
(``jtr_loop_filter.sv`` lines 24 and 31) and ``PATH_OFFSET`` 255, as in 2.2,
the tracker's takeover of the reference (rule 0, ``jtr_phase_tracker.sv``
lines 80 and 81), which the tracker's unit check reaches, and the default arm
of the skip set for a move two symbols from the reference's (line 166),
which no update can take. Mutants 28 of 30 and 18 of 20 caught. The
survivors are bit 3 of the Farrow filter's pending count less one stuck at 0
(in both sets) and the equalizer's ``sum_valid`` without reset, as in 2.0 to
2.2, and the tracker's ``near[0]`` stuck at 0, new in this draw; no test was
added for it. The partition caught 30 of 30 and 20 of 20. The eleven faults of
each top configuration were caught.

Release run
-----------

From a fresh clone of 6bc31ac, which holds the records above and whose layout
inputs are those of 1e3a317, with an empty build folder and an empty ``HOME``,
we ran a plain ``make signoff``. It rebuilt both levels with the same SHA-256
for every routed DEF, netlist and GDS, gave SIGNOFF PASS at the four
configurations with ``record`` passing at each (18 of 18 figures as recorded
at the top, 30 and 32 checks passed at the partition and the top), and every
own check passed: "every level SIGNOFF PASS and every check passed" in
5,717 s (build 173 s, the four configurations 1,135, 1,064, 1,551 and
1,511 s, ``equivalence`` 27 s).

Not run on 2.3: the kit's stricter antenna deck (``make antenna-strict``).
