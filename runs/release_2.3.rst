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

In sign-off's bench (``signoff run signoff/jtr_top.toml --only
lock,design,bench``, 105 s at b4c493a's tree) all twelve runs passed. In the
sign-off run below, the two planted faults of the loops were caught by other
runs than ``align`` + ``locked``, which passed on both: with the join removed
``skip`` + ``drift`` failed (``drift`` word 1305), and with every antenna taken
as locked ``offsets`` failed (word 0). So the locked cases show the defect of
release 2.2 but do not tell the lock-qualified join from a join of every
antenna; that is a weakness of the bench.

Sign-off
--------

From a fresh clone of b4c493a with an empty build folder and an empty
``HOME`` we ran ``make signoff SIGNOFF_FLAGS=--record``. The session ended
while it signed off ``jtr_top``, so the run is incomplete:

.. code-block:: text

   build                PASS    320 s
   signoff jtr_path_146 PASS   1866 s  SIGNOFF PASS
   signoff jtr_path     PASS   1501 s  SIGNOFF PASS
   signoff jtr_top_146  FAIL   2747 s  SIGNOFF FAIL
   SIGNOFF FAIL jtr_top_146 (not signed off): 30 passed; failed: faults

``faults`` failed on its two loop entries only, as described above; the entries
now name the runs that catch them, and ``signoff run --only faults`` then
caught 11 of 11 at ``jtr_top_146`` and ``jtr_top``. ``jtr_top_146``'s design
file still gave its bench ``align`` without ``locked``, so that configuration
did not play the locked cases; it now does. Figures of ``jtr_top_146``: setup +0.330 ns
and hold +0.049 ns, 136.5 mW, 21,095 logic cells, clock latency 1.589 ns;
coverage 644 of 648 lines and 270 of 276 branches. Not reached: the loop
filter's saturation and ``PATH_OFFSET`` 255 (as in 2.2), the tracker's
takeover of the reference (rule 0, ``jtr_phase_tracker.sv`` lines 80 and 81),
which the tracker's unit check reaches, and the default arm of the skip set
for a move two symbols from the reference's (line 166), which no update can
take; mutants
28 of 30 and 18 of 20 caught. The partition's configurations gave +0.039 ns
and +0.722 ns setup, +0.094 ns hold, 27.3 and 24.8 mW, as in 2.2.
``.ci/run`` from another fresh clone of b4c493a with an empty ``HOME`` passed
its 8 steps in 1,089 s.

Not run yet on 2.3: ``jtr_top`` at 133 MHz, the 18 own checks (flat timing,
clock figures, spare cells, scan, views, records), ``make handoff`` and
``make compare-manifests`` against 2.2, the strict antenna deck and the
release run.
