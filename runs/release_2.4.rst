Release 2.4
===========

Release 2.4 mends the timing loops so that an antenna that misses its lock
point and wanders to the lower end of its tracker, where its lock point lies
further below the range than the detector's pull-in, is brought to the symbol
on which it locks. Only the top was laid out again, at the 2.3 floorplan,
pins, grades and port budgets. The partition's RTL, constraints and flow are
unchanged, and its layout is 2.2's byte for byte.

Cause and mend
--------------

Release 2.3 moved an antenna that had not locked (rules 2 and 3 of the phase
tracker) only once the lower end had pushed it back 16 updates in a row. A
lock point about 0.2 sample below the range lies beyond the detector's
pull-in on full 256-QAM, so the errors carried the antenna back within a few
updates and the count never reached 16. With antennas 0.9 to 1.2 samples late
antenna 3 then stayed at the lower end on the symbol below the others, its
stream a symbol off with about 30% of its decisions right, and with 0.7 to
1.2 samples it stayed on the others' symbol with as few decisions right.

The tracker keeps the count of 16 and adds, for each antenna, a count of the
pushes below the lower end since the antenna last lay half a sample
(2048) above it, up to 512. The lower end stops an antenna at 16 in a row or
512 in all, and rules 2 and 3 act on that. The decision still only flips bit
13 of the phase that enters the step adder, so the latencies (22 and 20
cycles, 10 cycles) and the throughput are as before. The four counts add 40
registers to the top.

In the reference model's trials (``runs/loop_trials_2.4.rst``) kinds wide and
wide low end 24 of 24 signals on one symbol and locked (20 and 19 under 2.3),
and every other kind gives 2.3's figures. Shorter counts, counts for one rule
only, or the longer count alone broke other kinds, as the trial record lists.
In 2 of 40 slowly drifting signals (slow, drawn 30 and 37) rule 2 now lifts
all four antennas once while one has locked, where 2.3 let the others lock at
the end, so every stream drops one symbol there together.

Tests
-----

The bench's run ``align`` plays two new cases after its own,
``wide`` (antennas 0.9 to 1.2 samples late) and ``wide_low`` (0.7 to 1.2),
40,000 lines each, seed 4, the first seed with which 2.3's model left
antenna 3 at the lower end. Besides the plain-case check, the lock bars are
held with a tracker spread widened by the antennas' own spread, and the
block's own east words must lie on one symbol, with every decision right in
``wide``. On the 2.3 RTL both fail, and with the cases that 2.3's model
writes, which the 2.3 RTL matches word for word, the lock bars fail it
(trackers 8,609 apart, stream 3 a symbol off with 263 of 1,000 decisions
right) (*Verification*, Wide delay spreads). The phase tracker's unit check
follows the push count with 112 branches over 300,000 updates, and its
selftest rejects a tracker whose push count clears as 2.3's did
(*Verification*, Phase tracker alone).

Layout
------

The whole sign-off of 1487cd5, the RTL mend with the unchanged flow, passed
at all four configurations but failed ``make clock-figures``: the interface
skew at slow was 111 ps at ``u_path0`` and 116 ps at ``u_path3`` against the
limit of 100 ps (91 ps at most in 2.3). The worst pairs were the partitions'
detector registers against the delay-line SRAM clocks, which the top's ECO
left 88 to 109 ps early with the last stage of each SRAM's chain at its
smallest size.

.. code-block:: text

   FAIL u_path0 interface skew 0.111 ns at slow, over 0.100 ns
   FAIL u_path3 interface skew 0.116 ns at slow, over 0.100 ns
   trim: clk_trunk_sram3_delay4 as sg13g2_buf_1, SRAM clock -0.109 ns from the partitions' registers, -0.122 before

The ECO (``flow/jtr_top/eco.tcl``, d36128c) now sizes the stages ahead of
that last one as well, from the last back, while an SRAM clock stays more
than 25 ps early. The SRAM clocks then lie -14 to +7 ps from the partitions'
registers, and the interface skew is 43 to 51 ps at slow and 25 to 28 ps at
fast. The top's setup slack falls by about 0.1 ns on the delay-line read into
the east registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1487cd5
     - d36128c
   * - Interface skew at slow, u_path0 to u_path3
     - 111, 96, 94, 116 ps
     - 43, 43, 43, 51 ps
   * - Top setup at 6.835 ns, sign-off
     - +0.259 ns
     - +0.176 ns
   * - Top hold, sign-off
     - +0.083 ns
     - +0.083 ns

Sign-off
--------

From a fresh clone of 1487cd5 with an empty build folder and an empty
``HOME`` we ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt both
levels from synthesis to GDS and gave SIGNOFF PASS at ``jtr_path_146``,
``jtr_path``, ``jtr_top_146`` and ``jtr_top`` (1,290, 1,253, 1,801 and
1,758 s), and 17 of the 18 own checks passed; ``clock-figures`` failed as
above (6,547 s in all). The partition came out byte for byte as 2.2's.

d36128c changes only the top's ECO stage. On two copies of that build, in two
fresh clones of d36128c with an empty ``HOME``, ``make gds views synth`` laid
the top out again from its ECO stage and left the partition as it was. We
then ran ``signoff run signoff/jtr_top_146.toml --record`` in one and
``signoff run signoff/jtr_top.toml --record`` in the other, side by side with
seven jobs each, and every own check of ``make signoff`` as its own target
in the first, with the 133 MHz report copied beside the 146.3 MHz one for
``check-targets``. ``runs/signoff.csv`` takes the top's rows of both runs.
``make handoff`` and ``make compare-manifests`` against 2.3's manifest ran in
the same checkout. A whole ``make signoff SIGNOFF_FLAGS=--record`` of d36128c
from a fresh clone with an empty build folder and ``HOME`` then rebuilt both
levels with the same SHA-256 for the routed DEFs and GDS files (top DEF
976e49f4, top GDS 03646887, partition GDS a7ecab70), gave SIGNOFF PASS at the
four configurations and passed all 18 own checks: "every level SIGNOFF PASS
and every check passed" in 6,730 s.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``signoff run signoff/jtr_top_146.toml --record``
     - SIGNOFF PASS, 31 passed
     - 1,339 s
   * - ``signoff run signoff/jtr_top.toml --record``
     - SIGNOFF PASS, 31 passed
     - 1,308 s
   * - ``make check-targets``
     - PASS, 5 of 5
     - under a minute
   * - ``make handoff``
     - PASS, 33 files (``runs/handoff_manifest_2.4.txt``)
     - on the built layouts
   * - ``make compare-manifests`` against 2.3's hand-off
     - PASS: the partition's eleven files and the top's two constraint files
       the same byte for byte, the top's files different as allowed
     - under a second

The own checks on d36128c:

.. code-block:: text

   flat-timing          PASS     37 s
   flat-timing-133      PASS     32 s
   clock-figures        PASS     14 s
   spare-cells          PASS      4 s
   scan-sim             PASS      8 s
   xcheck               PASS      1 s
   reset-crossings      PASS      4 s
   check-floorplan      PASS      3 s
   floorplan-1.3        PASS      4 s
   check-views          PASS     16 s
   check-lef            PASS      1 s
   check-lef-top        PASS      4 s
   bus-routes           PASS      8 s
   path-record          PASS     39 s
   boundary-record      PASS      5 s
   equivalence          PASS     28 s
   retimed-equivalence  PASS     91 s
   check-targets        PASS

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
     - +0.176 ns
     - +0.083 ns
     - 136.0 mW
     - 0.079%, 0.071%
   * - ``jtr_top``
     - +0.859 ns
     - +0.083 ns
     - 123.6 mW
     - 0.072%, 0.065%

The partition's figures are those of 2.2, whose layout it rebuilt byte for
byte. The top has 21,074 logic cells (21,530 synthesized, 1,387 registers),
so the block has 90,758. In 2.3 the top gave +0.330 and +1.013 ns, hold
+0.049 ns and 136.5 and 124.2 mW. The top's worst hold is in the shift mode at
the fast corner (+0.087 ns in the function mode). Flat timing gave +0.125 and
+0.808 ns setup and +0.070 ns hold (+0.067 ns in shift); the top's mean clock
arrival at slow is 1.552 ns (``make clock-figures``, 1.531 ns in 2.3),
sign-off's ``clk`` latency 1.621 ns, and the interface skew 43 to 51 ps at
slow and 25 to 28 ps at fast. After global routing the top had +0.214 ns at
slow with no overflow. The spare stage placed 34 complete clusters, 2.12% of
the top's 27,252 cells, every top register within 183.0 um of one and every
loop filter register within 200 um of three. ``make check-views`` gives the
west samples' view offset as 88.0 ps at slow (limit 100 ps, 77.9 ps in 2.3).
The eight top scan chains have 860 flops each but the last, which has 859.
At the clock 10% faster (6.214 ns), a record with no limit, flat setup is
-0.496 ns with 699 failing endpoints (``runs/closed_paths_2.4.rst``). SHA-256
of the routed files (first eight digits): top DEF 976e49f4, top netlist
4c2a985e, top GDS 03646887; partition DEF 7d062cc4, netlist 8d96ae0f and GDS
a7ecab70, as in 2.2.

Coverage of the top at both grades: lines 652 of 654, branches 274 of 279.
Not reached: the loop filter's step and integrator saturation
(``jtr_loop_filter.sv`` lines 24 and 31) and ``PATH_OFFSET`` 255, as in 2.3,
and the default arm of the skip set (``jtr_phase_tracker.sv`` lines 168 and
171), which no update can take. The takeover of the reference, not reached in
2.3, is reached by the new cases. Mutants 29 of 30 and 18 of 20 caught. The
survivors are bit 3 of the Farrow filter's pending count less one stuck at 0
(in both sets) and the equalizer's ``sum_valid`` without reset, as in 2.0 to
2.2; the tracker's ``near[0]`` stuck at 0, which survived in 2.3, is caught by
``align`` + ``locked``. The eleven faults of each top configuration were
caught.

Not run on 2.4: the kit's stricter antenna deck (``make antenna-strict``), the
paired equivalence of the top (``make top-equivalence-paired``), and a plain
``make signoff`` of the records' commit.
