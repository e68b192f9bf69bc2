Release 2.5
===========

Release 2.5 mends two faults of the phase tracker at the lower end of its
range. An antenna that had not locked and that the end stopped on the
reference's symbol, while a locked antenna lay at zero or above, was never
moved, so its stream stayed a symbol off the others for good. And a push
count left at 512 from earlier pushes made rule 2 lift every antenna below
zero, locked ones among them, after the loops had risen from the end to lock
points inside the range, so a stream that had just locked dropped a symbol
while the four lay on one symbol. Only the top was laid out again, at the 2.4
floorplan, pins, grades and port budgets. The partition's RTL, constraints
and flow are unchanged, and its layout is 2.2's byte for byte.

Cause and mend
--------------

Rule 3 of release 2.4 moved an antenna that had not locked only when the
lower end stopped it more than half a symbol below the reference. An antenna
at the end lies within half a symbol of a reference between -4096 and 0, so
it counted as on the reference's symbol although its loop was pulled to a
lock point a symbol below, and with a locked antenna at zero or above rule 2
did not apply. The push count, which stops an antenna after 512 pushes below
the end, cleared only once the antenna rose to -2048. With a slow
transmitter the lock points rise from below the range, and the loops follow
them up to between -4096 and -2048, where the count still stood at 512. When
the first antenna locked there, rule 2 found every antenna on the
reference's symbol below zero and one that had not locked "stopped", and
lifted all four.

The tracker now takes a push count of 512 as a stop only while the antenna
lies at -4096, and rule 3 moves an antenna that has not locked and that the
end stops up one symbol when it lies below the reference, as before, or when
some locked antenna lies at zero or above. With delays less than one sample
apart, a lock point below -4096 then lies more than a sample from that
antenna, so the stopped antenna's lock point on the locked antennas' symbol
lies inside the range one symbol up. The change adds a 14-bit compare for each antenna and an
OR of four flags beside the join logic; the latencies (22 and 20 cycles, 10
cycles) and the throughput are as before, and the top has the same 1,387
registers.

In the reference model's trials (``runs/loop_trials_2.5.rst``) no kind loses
a signal, the antenna that release 2.4 left on the reference's symbol locks,
and no stream with its lock flag set steps while the four lie on one symbol
with none at the lower end in any of 490 signals, where 2.4 did so in 12 of
12 signals with a transmitter 245 ppm slow, 11 of 40 drawn like them and 1
of 40 slow drawn ones.

Tests
-----

The bench's run ``locked`` plays two new cases after its own,
``end_reference`` (antennas 1.716, 1.382, 2.227 and 2.122 samples late, seed
47) and ``slow_close`` (245 ppm slow, antennas 0.755 to 0.801 samples late,
``KP`` 100 and ``KI`` 1, seed 1), 40,000 lines each, the first seeds with
which 2.4's model shows each fault. Besides the plain-case check they are
held to the lock bars with the spread widened by the antennas' own, to the
locked-stream figures, to the new figure ``steps_on_one_symbol`` (0 in every
locked case) and to the east-port alignment of the block's own words. On the
2.4 RTL both fail, and with the cases that 2.4's model writes, which the 2.4
RTL matches word for word, the lock bars fail ``end_reference`` (trackers
5,270 apart, stream 1 never locks, 110 of 1,000 decisions right) and the
locked-stream figures fail ``slow_close`` (stream 1 steps once after its lock
with the four on one symbol) (*Verification*, Lower end of the range). The
phase tracker's unit check has 119 branches, plays a directed vector of the
state that 2.4 left alone, and rejects trackers with either fault; the 2.4
tracker gives 32,176 mismatches (*Verification*, Phase tracker alone).

Sign-off
--------

From a fresh clone of 4f84e57 with an empty build folder and an empty
``HOME`` we ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt both
levels from synthesis to GDS and gave SIGNOFF PASS at ``jtr_path_146``,
``jtr_path``, ``jtr_top_146`` and ``jtr_top`` (1,294, 1,385, 2,050 and
2,339 s), and all 18 own checks passed: "every level SIGNOFF PASS and every
check passed" in 7,583 s. ``--record`` rewrote the top's rows of
``runs/signoff.csv`` before the own checks ran, so the generated records name
the build of "4f84e57-dirty"; no other file differed. The partition came out
byte for byte as 2.2's, and the top's routed DEF byte for byte as that of an
earlier build of the same tree on this machine. In the same checkout ``make
handoff`` built the 33 files of ``runs/handoff_manifest_2.5.txt`` and ``make
compare-manifests`` passed against 2.4's manifest, with the partition's
eleven files and the top's two constraint files the same byte for byte.

.. code-block:: text

   build                PASS    166 s
   signoff jtr_path_146 PASS   1294 s  SIGNOFF PASS
   signoff jtr_path     PASS   1385 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   2050 s  SIGNOFF PASS
   signoff jtr_top      PASS   2339 s  SIGNOFF PASS
   flat-timing          PASS     36 s
   flat-timing-133      PASS     34 s
   clock-figures        PASS     17 s
   spare-cells          PASS      4 s
   scan-sim             PASS      6 s
   xcheck               PASS      0 s
   reset-crossings      PASS      5 s
   check-floorplan      PASS      4 s
   floorplan-1.3        PASS     47 s
   check-targets        PASS      5 s
   check-views          PASS     17 s
   check-lef            PASS      2 s
   check-lef-top        PASS      5 s
   bus-routes           PASS      9 s
   path-record          PASS     47 s
   boundary-record      PASS      5 s
   equivalence          PASS     25 s
   retimed-equivalence  PASS     81 s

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
     - +0.242 ns
     - +0.091 ns
     - 135.6 mW
     - 0.064%, 0.065%
   * - ``jtr_top``
     - +0.925 ns
     - +0.091 ns
     - 123.3 mW
     - 0.058%, 0.059%

The partition's figures are those of 2.2, whose layout it rebuilt byte for
byte. The top has 21,226 logic cells (21,577 synthesized, 1,387 registers),
so the block has 90,910. In 2.4 the top gave +0.176 and +0.859 ns, hold
+0.083 ns, 136.0 and 123.6 mW and a cell area of 355,022 um2 against 344,500
now. The top's worst hold is in the shift mode at the fast corner (+0.094 ns
in the function mode). Flat timing gave +0.125 and +0.808 ns setup and
+0.063 ns hold in both modes, and the longest exchange route is 1.010 ns
(1.166 ns in 2.4). The top's mean clock arrival
at slow is 1.547 ns over its registers and SRAM clock pins (``make
clock-figures``, 1.552 ns in 2.4), and sign-off's mean at the port registers
on ``clk`` is 1.551 ns at slow, 1.030 ns typical and 0.731 ns fast (1.621,
1.064 and 0.751 ns in 2.4), and on ``aclk`` 1.374, 0.928 and 0.658 ns. The
interface skew is 42 to 46 ps at slow and 26 ps at fast. After global
routing the top had +0.075 ns at slow with no overflow. The spare stage
placed 34 complete clusters, 2.13% of the top's cells, every top register
within 181.5 um of one. ``make check-views`` gives the west samples' view
offset as 88.7 ps at slow (limit 100 ps, 88.0 ps in 2.4). The eight top scan
chains have 860 flops each but the last, which has 859. At the clock 10%
faster (6.214 ns), a record with no limit, flat setup is -0.496 ns with 863
failing endpoints (``runs/closed_paths_2.5.rst``). SHA-256 of the routed
files (first eight digits): top DEF 72ee61d4, top netlist c628c1fa, top GDS
0a9dfeb2; partition DEF 7d062cc4, netlist 8d96ae0f and GDS a7ecab70, as in
2.2.

Coverage of the top at both grades: lines 654 of 656, branches 274 of 279.
Not reached: the loop filter's step and integrator saturation
(``jtr_loop_filter.sv`` lines 24 and 31), ``PATH_OFFSET`` 255
(``jtr_history.sv`` line 68) and the default arm of the skip set
(``jtr_phase_tracker.sv`` lines 176 and 179), which no update can take, as
in 2.4. Mutants 29 of 30 and 18 of 20 caught; the survivors are bit 3 of the
Farrow filter's pending count less one stuck at 0 (in both sets) and the
equalizer's ``sum_valid`` without reset, as in 2.4. The eleven faults of each top
configuration were caught.

Not run on 2.5: the kit's stricter antenna deck (``make antenna-strict``),
the paired equivalence of the top (``make top-equivalence-paired``), and a
plain ``make signoff`` of the records' commit.
