Loop trials of release 2.3
==========================

The reference model was run on twelve kinds of signal before and after the
lock-qualified join of release 2.3 (``python3 model/loop_trials.py --jobs 8``
at the commit that adds this record, whose model is that of 8fea915;
"before" is the model of 30e8986, release 2.2). Every signal has samples on
all four antennas every cycle. Antenna k carries stream k alone (256-QAM,
raised-cosine pulses with roll-off 0.35, 64 LSB a level unit).
``COEF[k][k][0]`` is 2047 and ``DMAT`` the identity. The first nine kinds are
those of ``runs/loop_trials_2.2.rst``, without noise. Three kinds are new:

- ends, noise: exactly two samples a symbol, antenna k 1 + c + 0.001k samples
  late with c drawn within +-0.002, so every lock point lies at an end of the
  trackers' range, white noise of 0.1 to 0.2 level units on I and Q, 500
  corner-point symbols, ``KP`` 400 and ``KI`` 8, 212,000 cycles, 10 signals;
- one acquiring: 403 ppm slow, antennas 1.307, 1.298, 1.267 and 1.243 samples
  late, no preamble, ``KP`` 100 and ``KI`` 1, 140,000 cycles, 4 signals;
- slow, drawn: 10 to 500 ppm slow, a common delay of -0.5 to 2.5 samples with
  the antennas up to 0.1 sample apart, gains 400/8 or 100/1, preamble or none,
  all drawn per signal, 120,000 cycles, 40 signals.

Each cell gives the signals that end on one symbol and locked (at least 90% of
the worst stream's judged decisions right in the last 2,000 symbols, 1,000 in
the drift kinds), then the signals with a stream that never locks, and then
the signals in which a locked stream steps other than one symbol more than
once (more than never in ends, noise). A stream counts as locked from the
start of its last stretch in which every window of 500 decisions is at least
90% right, and in ends, noise from word 10,000. This judges from outside, so
it counts a stream as locked before its loop's error level does.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.2
     - Release 2.3
   * - A
     - 24 of 24; 0; 16
     - 24 of 24; 0; 3
   * - B
     - 40 of 40; 0; 2
     - 40 of 40; 0; 0
   * - B slow
     - 40 of 40; 0; 1
     - 40 of 40; 0; 0
   * - one sample
     - 24 of 24; 0; 15
     - 24 of 24; 0; 5
   * - wide
     - 24 of 24; 0; 20
     - 20 of 24; 4; 5
   * - 2.1 A
     - 12 of 12; 0; 1
     - 12 of 12; 0; 0
   * - 2.1 B
     - 12 of 12; 0; 1
     - 12 of 12; 0; 0
   * - drift 8k
     - 28 of 40; 10; 7
     - 37 of 40; 1; 0
   * - drift 16k
     - 39 of 40; 1; 12
     - 40 of 40; 0; 0
   * - ends, noise
     - 10 of 10; 0; 9
     - 10 of 10; 0; 0
   * - one acquiring
     - 2 of 4; 2; 4
     - 4 of 4; 0; 0
   * - slow, drawn
     - 40 of 40; 0; 5
     - 40 of 40; 0; 1

With the lock points at an end and noise, release 2.2's streams lost one to
eight symbols together after word 10,000 in nine of ten signals (the lift of
all four after 16 pushes below -4096 followed by the skip, or a skip and then
the lift). Release 2.3 lost none: its skip waits a quarter sample past the
threshold, and a locked antenna at the lower end is not lifted. With one
antenna still acquiring, release 2.2 moved the locked streams after it (16 to
36 steps on one stream in signals 2 and 4, and one antenna never locked in
each); release 2.3 locked all four streams in all four signals, with at most
one move on a stream. Drift without a preamble locks sooner than in 2.2 (37
of 40 within 8,000 cycles against 28, and 35 with release 2.1's loops).

Kind wide (0.9, 1.0, 1.1 and 1.2 samples late) is worse than in 2.2: in 4 of
24 signals antenna 3, whose lock point lies in the range only on the upper
symbol, stays near -4000 with 550 to 633 of 2,000 decisions right, a symbol
apart from the others, and never locks. Release 2.2 moved every antenna on
another symbol towards the anchor, whether locked or not; release 2.3 moves
an antenna that has not locked only when an end of the range stops it, since
moving wandering loops to the reference's symbol slowed acquisition with a
rate offset in our trials (drift 8k 23 of 40, one acquiring 1 of 4). The
remaining locked streams that stepped twice (3 signals in kind A, 5 in one
sample and wide, 1 in slow, drawn) moved once while all four loops were still
unlocked by their error levels (a skip with no reference) and once when the
locked antennas were brought onto one symbol.

Lines of the trial (variant, kind, seed, trackers, skips, antennas at an end,
judged symbols with the streams apart, right decisions of the worst stream,
steps other than one symbol in the last three quarters, symbol from which each
stream counts as locked, steps after it on each stream):

.. code-block:: text

   before, A, 1, [4216, 4138, 4052, 3968], 0, 0, 0, 2000, 0, [222, 232, 409, 1830], [3, 3, 1, 0]
   current, A, 1, [4216, 4138, 4052, 3968], 0, 0, 0, 2000, 0, [222, 232, 409, 2439], [1, 1, 1, 0]
   current, wide, 1, [4502, 4096, 3678, -3932], 0, 0, 2000, 550, 0, [358, 237, 3465, None], [1, 1, 0, None]
   before, ends, noise, 2, [4113, 4073, 4092, 4066], 8, 0, 0, 2000, 9, [10000, 10000, 10000, 10000], [8, 8, 8, 8]
   current, ends, noise, 2, [4113, 4073, 4092, 4066], 0, 0, 0, 2000, 0, [10000, 10000, 10000, 10000], [0, 0, 0, 0]
   before, one acquiring, 2, [-3611, -3564, -3433, -3338], 4, 0, 449, 377, 112, [None, 37273, 22531, 2581], [None, 16, 21, 27]
   current, one acquiring, 2, [4589, 4631, 4762, 4861], 26, 0, 0, 1972, 0, [8519, 5150, 11474, 2570], [0, 1, 0, 0]

The script takes about 25 minutes on eight processes and prints every line.
