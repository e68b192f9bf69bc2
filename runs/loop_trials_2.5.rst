Loop trials of release 2.5
==========================

Release 2.4 had two faults at the lower end of the trackers' range.

- Rule 3 moved an antenna that had not locked only when the lower end stopped
  it on another symbol than the reference's. An antenna stopped on the
  reference's symbol, less than half a symbol below a reference that lies
  between -4096 and 0, was never moved while a locked antenna lay at zero or
  above, since rule 2 then does not apply either. Its lock point on the
  locked antennas' symbol lies inside the range one symbol up, so its stream
  stayed a symbol off the others for good.
- The push count stopped an antenna at 512 wherever it lay, and cleared only
  at -2048. An antenna that the end had pushed 512 times and whose lock point
  had since risen to between -4096 and -2048 still counted as stopped, and
  rule 2 then lifted every antenna below zero, locked ones among them, while
  the four lay on one symbol.

Release 2.5 takes the push count as a stop only while the antenna lies at
-4096, and rule 3 also moves an unlocked, stopped antenna up one symbol when
a locked antenna lies at zero or above (*Interface and behaviour*,
Processing, Phase tracker).

The reference model was run on every kind of ``runs/loop_trials_2.4.rst`` and
on five new ones, with ``python3 model/loop_trials.py --jobs 10`` in the
working tree that became the commit adding this record. "Before" is the model
of 1487cd5, release 2.4. The new kinds come last in the table of kinds, so
every other kind draws the same signals as in the 2.4 record:

- end, reference's symbol: antennas 1.581, 2.168, 1.746 and 1.448 samples
  late, otherwise as wide (preamble, ``KP`` 400, ``KI`` 8), 100,000 cycles,
  24 signals;
- end, reference's symbol 2: 1.716, 1.382, 2.227 and 2.122 samples late, 40
  signals;
- spread, drawn: antennas 0.2 to 0.9 sample apart anywhere within two
  samples, no rate offset or 10 to 500 ppm slow, preamble, 400/8, 100,000
  cycles, 40 signals;
- slow, close: a transmitter 245 ppm slow, antennas 0.755, 0.759, 0.801 and
  0.780 samples late, preamble, ``KP`` 100, ``KI`` 1, 120,000 cycles, 12
  signals;
- slow, close, drawn: 188 to 357 ppm slow, antennas up to 0.1 sample apart
  anywhere from 0 to 2.1 samples late, preamble or none, 100/1, 120,000
  cycles, 40 signals.

The script now also counts, for each signal, the steps other than one symbol
of a stream whose lock flag is set, taken while the four streams lay on one
symbol and no antenna lay at the lower end in the 16 updates before. Rule 2
may lift locked streams on one symbol when the end stops an antenna, so
those steps are left out. The cells are: signals on one symbol and locked,
signals with a stream that never locks, signals in which a locked stream
steps other than one symbol more than once (judged from the decisions, as
before), and signals with such a step of a flagged stream.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.4
     - Release 2.5
   * - A
     - 24 of 24; 0; 3; 0
     - 24 of 24; 0; 3; 0
   * - B
     - 40 of 40; 0; 0; 0
     - 40 of 40; 0; 0; 0
   * - B slow
     - 40 of 40; 0; 0; 0
     - 40 of 40; 0; 0; 0
   * - one sample
     - 24 of 24; 0; 5; 0
     - 24 of 24; 0; 5; 0
   * - wide
     - 24 of 24; 0; 5; 0
     - 24 of 24; 0; 5; 0
   * - 2.1 A
     - 12 of 12; 0; 0; 0
     - 12 of 12; 0; 0; 0
   * - 2.1 B
     - 12 of 12; 0; 0; 0
     - 12 of 12; 0; 0; 0
   * - drift 8k
     - 37 of 40; 1; 0; 0
     - 37 of 40; 1; 0; 0
   * - drift 16k
     - 40 of 40; 0; 0; 0
     - 40 of 40; 0; 0; 0
   * - ends, noise
     - 10 of 10; 0; 0; 0
     - 10 of 10; 0; 0; 0
   * - one acquiring
     - 4 of 4; 0; 0; 0
     - 4 of 4; 0; 0; 0
   * - slow, drawn
     - 40 of 40; 0; 1; 1
     - 40 of 40; 0; 1; 0
   * - wide low
     - 24 of 24; 0; 0; 0
     - 24 of 24; 0; 0; 0
   * - end, reference's symbol
     - 23 of 24; 1; 0; 0
     - 24 of 24; 0; 0; 0
   * - end, reference's symbol 2
     - 40 of 40; 0; 0; 0
     - 40 of 40; 0; 0; 0
   * - spread, drawn
     - 40 of 40; 0; 1; 0
     - 40 of 40; 0; 1; 0
   * - slow, close
     - 12 of 12; 0; 0; 12
     - 12 of 12; 0; 0; 0
   * - slow, close, drawn
     - 40 of 40; 0; 0; 11
     - 40 of 40; 0; 0; 0

Of the 490 signals, 27 give other figures under 2.5, and no kind loses a
signal:

- End, reference's symbol 7: under 2.4 antenna 0 stays near the lower end on
  the reference's symbol to the end, its stream a symbol off with 78 of
  2,000 decisions right. Under 2.5 rule 3 moves it and it locks, but only
  from symbol 42,456 of about 50,000, after 19 steps while it wandered.
- Slow, close 1 to 12, slow, close, drawn 6, 10, 13, 20, 24, 26, 30, 33, 34,
  37 and 40, and slow, drawn 30 and 37: under 2.4 rule 2 lifts all four
  antennas once on a push count of 512 while none lies at -4096, so each
  stream drops one symbol together and the signal takes one skip more. In
  the three signals looked at update by update (slow, close 1, slow, close,
  drawn 6 and slow, drawn 30) the lift comes in the very update that sets
  the first lock flag. Under 2.5 none of them is lifted. In slow, close 7
  and 11 and slow, close, drawn 6 a stream still steps once after its
  decisions came right. In slow, close, drawn 6 these are antennas 1 and 3,
  which rule 3 moves up from the lower end before their lock flags are set;
  the other two signals were not looked at.
- Slow, drawn 3: antenna 0, not locked, lies just above the lower end on
  the symbol below the reference's when antenna 2 locks. Release 2.4 moved
  it up at once, on a push count of 512. Release 2.5 moves it 459 updates
  later, when the end stops it again, by which time its decisions had come
  right, so the trial counts one step of that stream after its decisions
  came right. Its lock flag was not set.

Lines of the trial:

.. code-block:: text

   before, end, reference's symbol, 7, [-4090, -700, 1039, 2252], 0, 0, 2000, 78, 18, [None, 127, 208, 443], [None, 0, 0, 0], 0
   current, end, reference's symbol, 7, [1742, -700, 1039, 2252], 0, 0, 0, 1915, 19, [42456, 127, 208, 443], [0, 0, 0, 0], 0
   before, slow, close, 1, [2619, 2590, 2419, 2517], 14, 0, 0, 1972, 0, [3283, 3267, 3335, 3317], [1, 1, 1, 1], 1
   current, slow, close, 1, [2619, 2590, 2419, 2517], 13, 0, 0, 1972, 0, [3283, 3267, 3335, 3317], [0, 0, 0, 0], 0
   before, slow, drawn, 37, [739, 785, 772, 619], 17, 0, 0, 1975, 0, [2725, 2718, 2711, 2770], [1, 1, 1, 1], 2
   current, slow, drawn, 37, [739, 785, 772, 619], 16, 0, 0, 1975, 0, [2725, 2718, 2711, 2770], [0, 0, 0, 0], 0

The model's drift-case generator draws other data than the trial script. With
it, release 2.4 left an antenna at the lower end to the end of 40,000 lines
in seeds 47, 52 and 91 of 104 with the delays of "end, reference's symbol 2"
and in seed 7 of 130 with those of "end, reference's symbol". Release 2.5
settles the first three on one symbol with every stream locked within the
40,000 lines, and seed 7 only after 43,333 updates (100,000 lines).

Weaknesses
----------

- An antenna that rule 3 moves from the lower end can wander again before it
  locks, and in the trials it locked up to 42,456 symbols after the
  preamble. Whether it wanders depends on the detector's pull-in on full
  256-QAM, which the rule does not change.
- Rule 3's new condition relies on delays that differ by less than one
  sample, as the specification states. With a wider spread an antenna that
  the end stops could be moved onto the wrong symbol.
- The step count of a flagged stream leaves out every step made within 16
  updates of an antenna lying at -4096, so a wrong rule-2 lift at such a time
  would not show in that cell.

The script takes about 10 minutes on ten processes and prints every line.
