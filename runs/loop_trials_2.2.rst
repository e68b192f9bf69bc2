Loop trials of release 2.2
==========================

The reference model was run on nine kinds of signal before and after the
symbol join of release 2.2, and with the join alone (``python3
model/loop_trials.py`` at the commit that adds this record, whose model is
that of dcbf227; "before" is the model of 4f9463a, release 2.1). Every signal
has samples on all four antennas every cycle. Antenna k carries stream k alone
(256-QAM, raised-cosine pulses with roll-off 0.35, 64 LSB a level unit, no
noise). ``COEF[k][k][0]`` is 2047 and ``DMAT`` the identity.

.. list-table::
   :header-rows: 1

   * - Kind
     - Samples late
     - Samples a symbol
     - Corner-point preamble
     - ``KP``, ``KI``
     - Cycles, signals
   * - A
     - 0.97 + 0.02k
     - 2
     - 500 symbols
     - 400, 8
     - 40,000, 24
   * - B
     - 0.30 + 0.02k
     - 2
     - none
     - 400, 8
     - 40,000, 40
   * - B slow
     - 0.30 + 0.02k
     - 2.0001 (50 ppm)
     - none
     - 400, 8
     - 70,000, 40
   * - one sample
     - 1.0 on all four
     - 2
     - 500 symbols
     - 400, 8
     - 40,000, 24
   * - wide
     - 0.9, 1.0, 1.1, 1.2
     - 2
     - 500 symbols
     - 400, 8
     - 40,000, 24
   * - 2.1 A, 2.1 B
     - 0.30 + 0.02k
     - 2.0001 and 2.0002
     - none and 500 symbols
     - 400, 8 and 100, 1
     - 100,000, 12 each (release 2.1's trials)
   * - drift 8k, drift 16k
     - 0.30 + 0.02k
     - 2.001 (500 ppm)
     - none
     - 400, 8
     - 8,000 and 16,000, 40 each

A signal counts when all four streams carry the same transmitted symbol in
every judged word (the last 2,000 symbols, or 1,000 in the drift kinds) and at
least 90% of the worst stream's judged decisions are right.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.1
     - Release 2.2
     - Join alone
   * - A
     - 5 of 24
     - 24 of 24
     - 5 of 24
   * - B
     - 37 of 40
     - 40 of 40
     - 35 of 40
   * - B slow
     - 40 of 40
     - 40 of 40
     - 35 of 40
   * - one sample
     - 9 of 24
     - 24 of 24
     - 11 of 24
   * - wide
     - 0 of 24
     - 24 of 24
     - 12 of 24
   * - 2.1 A
     - 12 of 12
     - 12 of 12
     - 10 of 12
   * - 2.1 B
     - 12 of 12
     - 12 of 12
     - 8 of 12
   * - drift 8k
     - 35 of 40
     - 28 of 40
     - 23 of 40
   * - drift 16k
     - 40 of 40
     - 39 of 40
     - 25 of 40

With release 2.1's loops the antennas of kind A locked, but on two symbols in
19 of 24 signals, with the antennas whose lock point lies just below -4096
held there. In kind B three signals ended with one antenna at +6,794 to +6,956 and the
others at -1,239 to -1,487. Release 2.2
brings every signal of those kinds to one symbol; kind A ends at about +1
sample in all 24, with no antenna at an end. Kind wide has two antennas whose
lower lock points lie 0.1 and 0.2 sample below the range: release 2.1 held
them at -4096 (decisions of the worst stream 604 of 2,000 right in signal 1),
and release 2.2 moves all four up once one has been pushed below the end by
16 updates in a row.

"Join alone" is the join without its two integrator rules (the integrator
held at the lower end on a negative error, as in 2.1, and no integrator
condition for moving up). It shows why they are there: a loop still moving
down was lifted before the lower end could stop it, went past its lock point
and wandered (signal A 6: 397 of 2,000 right, 511 steps other than one
symbol).

Without a preamble at 500 ppm the joined loops lock a little later than 2.1's:
28 of 40 signals within 8,000 cycles against 35, and 39 of 40 within 16,000
against 40. A loop that the lower end has stopped is now lifted to the
anchor's symbol as soon as its integrator is not negative, where 2.1 left it
at the end until its integrator had followed the rate offset. The testbench
case ``drift`` (the same conditions, one signal) was still wandering at
8,000 cycles and runs 12,000 from this release. Signals with steps other than
one symbol in their last three quarters are loops that wandered late in the
run; they occur with every variant.

Lines of the trial (trackers, skips, antennas at an end, judged symbols with
the streams apart, right decisions of the worst stream, other steps):

.. code-block:: text

   before, A, 8, [-3973, -4056, 4054, 3968], 23, 0, 2000, 2000, 14
   current, A, 8, [4217, 4137, 4054, 3968], 4, 0, 0, 2000, 0
   before, B, 8, [6956, -1315, -1405, -1483], 0, 0, 2000, 1963, 0
   current, B, 8, [-1231, -1315, -1405, -1483], 1, 0, 0, 1963, 0
   before, wide, 1, [-3690, -4096, 3678, -3999], 3, 1, 2000, 604, 0
   current, wide, 1, [4502, 4094, 3678, 3270], 3, 0, 0, 2000, 0
   join alone, A, 6, [4213, 4137, 2774, 3968], 2, 0, 63, 397, 511

The script takes about 6.5 minutes on six processes and prints every line.
