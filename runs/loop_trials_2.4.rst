Loop trials of release 2.4
==========================

Release 2.3 moved an antenna that had not locked only once the lower end of
its tracker had pushed it back 16 updates in a row. Where the antenna's lock
point lies about 0.2 sample below the range, further than the detector's
pull-in on full 256-QAM, the errors carry the antenna back from the end within
a few updates, and the count never reached 16. Antenna 3 of kind wide (0.9 to
1.2 samples late) then stayed at the end for good, a symbol apart from the
others with about 30% of its decisions right, and so did antenna 3 of the new
kind wide low (0.7 to 1.2 samples late) on the others' symbol, where rule 2
should have lifted all four. Release 2.4 keeps the count of 16 and adds a
second one, of the pushes since the antenna last lay half a sample above the
end. The end stops the antenna at 16 in a row or 512 in all, and rules 2 and
3 act on that.

The reference model was run on every kind of ``runs/loop_trials_2.3.rst`` and
on wide low (antennas 0.7, 0.8, 0.9 and 1.2 samples late, otherwise as wide,
24 signals), with ``python3 model/loop_trials.py --jobs 5`` in the working tree
that became the commit adding this record. "Before" is the model of 752f955,
release 2.3. The new kind comes last in the table of kinds, so every other
kind draws the same signals as in the 2.3 record. The cells are as in that
record: signals on one symbol and locked, signals with a stream that never
locks, signals in which a locked stream steps other than one symbol more than
once.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.3
     - Release 2.4
   * - A
     - 24 of 24; 0; 3
     - 24 of 24; 0; 3
   * - B
     - 40 of 40; 0; 0
     - 40 of 40; 0; 0
   * - B slow
     - 40 of 40; 0; 0
     - 40 of 40; 0; 0
   * - one sample
     - 24 of 24; 0; 5
     - 24 of 24; 0; 5
   * - wide
     - 20 of 24; 4; 5
     - 24 of 24; 0; 5
   * - 2.1 A
     - 12 of 12; 0; 0
     - 12 of 12; 0; 0
   * - 2.1 B
     - 12 of 12; 0; 0
     - 12 of 12; 0; 0
   * - drift 8k
     - 37 of 40; 1; 0
     - 37 of 40; 1; 0
   * - drift 16k
     - 40 of 40; 0; 0
     - 40 of 40; 0; 0
   * - ends, noise
     - 10 of 10; 0; 0
     - 10 of 10; 0; 0
   * - one acquiring
     - 4 of 4; 0; 0
     - 4 of 4; 0; 0
   * - slow, drawn
     - 40 of 40; 0; 1
     - 40 of 40; 0; 1
   * - wide low
     - 19 of 24; 5; 0
     - 24 of 24; 0; 0

Every kind but wide and wide low gives the same cells. In wide (signals 1,
10, 18 and 20) and wide low (1, 10, 18, 20 and 24) the stuck antenna is moved
after 512 pushes, and its stream counts as locked from symbol 5,005 to 7,040
of about 20,000, so 4 more signals of each kind step in the last three
quarters than under 2.3, on that stream only. The count of 512 also acts in
12 signals that 2.3 settles (2.1 B 2, 3, 4 and 9, B slow 22, slow, drawn 3,
20, 30, 36 and 37, wide 13, wide low 13). In ten of them only the symbol from
which a stream counts as locked moves (by 8 to 6,258 symbols, either way),
and the steps after it stay or fall by one. In slow, drawn 30 and 37 (138 and 820 ppm slow,
lock points near the lower end) rule 2 lifts all four antennas once while
only antenna 2 has locked, where 2.3 let the others lock at the end, so every
stream drops one symbol there, together, and the signal takes one skip more.
The trial counts that as the one move that it allows a locked stream. Lines
of the trial (as in the 2.3 record):

.. code-block:: text

   before, wide, 1, [4502, 4096, 3678, -3932], 0, 0, 2000, 550, 0, [358, 237, 3465, None], [1, 1, 0, None]
   current, wide, 1, [4502, 4096, 3678, 3270], 0, 0, 0, 2000, 1, [358, 237, 3465, 5102], [1, 1, 0, 0]
   before, wide low, 1, [-2869, -3272, -3684, -3932], 0, 0, 0, 550, 0, [450, 360, 183, None], [0, 0, 0, None]
   current, wide low, 1, [5324, 4918, 4507, 3270], 0, 0, 0, 1986, 1, [450, 360, 183, 5102], [1, 1, 1, 0]
   before, slow, drawn, 30, [1968, 2099, 2308, 2015], 10, 0, 0, 1984, 0, [3999, 3916, 3804, 3977], [0, 0, 0, 0]
   current, slow, drawn, 30, [1968, 2099, 2308, 2015], 11, 0, 0, 1984, 0, [3999, 3916, 3804, 3977], [1, 1, 1, 1]

Other forms of the count
------------------------

The same script, with the model's count changed in place, gave these cells
before the form above was chosen (kinds not named gave 2.3's cells):

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - One count of 16 pushes, cleared a quarter or half a sample above the
       end, for rules 2 and 3
     - wide 24 of 24, but locked streams stepped twice in 2 of 40 signals of
       B, 4 of 40 of B slow, 2 of 12 of 2.1 A and 3 of 4 of one acquiring,
       and drift 8k fell to 31 of 40
   * - As above, for rule 3 only
     - B and 2.1 A as 2.3, drift 8k 31 of 40, one acquiring 2 of 4: an
       antenna moved early from the end, where its integrator learns the
       rate, winds up the wrong way and misses its lock point
   * - Integrator kept at zero or above everywhere, not only at the end
     - drift 8k 40 of 40, but in wide the loops locked up to ten times later
       and 13 signals stepped in the last three quarters
   * - 128 pushes cleared half a sample above the end, rule 3 only
     - wide 24 of 24 and every other kind as 2.3, but wide low 19 of 24
       (rule 2 keeps the count of 16)
   * - 128 pushes for rules 2 and 3, without the count of 16
     - one acquiring 3 of 4, one stream never locks
   * - 512 pushes for rules 2 and 3, without the count of 16
     - wide and wide low 24 of 24, one acquiring 4 of 4, but locked streams
       stepped twice in 5 signals of A (3 under 2.3)

The form chosen keeps 2.3's count, so every signal that 2.3 settles goes as
before, and adds the longer count only for the antenna that the first one
never stops.

The script takes about 25 minutes on five processes and prints every line.
