Release 2.1
===========

Release 2.1 mends three faults of the 2.0 block and closes open points of its
specification. Both levels were laid out again from the new RTL at the 2.0
floorplan, pins, grades and port budgets.

Changes
-------

**Loops at the phase tracker's ends.** With a transmitter slower than two
samples a symbol the loops could stay at the tracker's ends for good. The
integrator of an antenna held at -4096 went on integrating, so the step kept
pushing into the end, and the common skip needed every antenna at 4096 or more,
so one antenna held low, or locked a symbol below the others, blocked it while
the rest ran into 8191. The loop filter now holds an integrator while the
tracker keeps its antenna at -4096 and the error is negative, and the tracker
also skips when any antenna reaches 8191. An antenna below 4096 then keeps its
phase and moves on one symbol. On the reference model 24 of 24 drift signals
lock, against 10 of 24 before, and each half of the mend alone leaves some
stuck (``runs/loop_trials_2.1.rst``). The bench run ``drift`` plays two such
signals of 8,000 and 14,000 cycles at 500 ppm, on which the model of 2.0
sticks at an end.

**A slip taken by a flushed word.** The framer took a ``FRAME_SLIP`` count
from the deskew's word valid, and at a restart's first edge the flush cleared
the word that had just taken it, so the count was lost. The framer now takes a
slip, and registers a word, only while no flush starts at the next edge.

**The core reset reaching registers that it does not clear.** The core reset
cleared ``path_rst_n`` at once, and through it the datapath of both levels,
while ``FRAME_SLIP``, ``STATUS.CLAMP``, the ``LOOP_INTEGRAL`` read data and
``PATH_STATUS`` take datapath state. Their inputs could therefore change
between ``clk`` edges. The core reset now reaches only the east valid and
marker registers at once. ``path_rst_n`` is a plain register fed by a second
synchronizer with synchronous assertion (``u_core_sync``) and by
``core_rst_n`` sampled at three edges (``east_sync``), so the datapath is
flushed only at ``clk`` edges, from the second edge after ``rst_n`` is first
sampled low. A pulse that no edge samples still flushes the core, since
``core_rst_n`` stays low until two edges after it, and the first sample is
then accepted at e + 5 (e + 3 after a reset that an edge samples, as before).
The kept registers take datapath state only while the datapath reset is high,
and a slip whose word the core reset keeps from the port is given back three
edges later. The new check ``make reset-crossings`` finds this class of fault
in both synthesized netlists. On the synthesis of ecc5148 it fails on 67
register groups, among them:

.. code-block:: text

   FAIL raw crossing: jtr_top u_regfile.ack_rdata[31:0] takes the raw domain's u_loop_filter.integral[0][31:0], ...
   FAIL raw crossing: jtr_top u_regfile.clamp[3:0] takes the raw domain's u_loop_filter.step_valid, ...
   FAIL raw crossing: jtr_top u_regfile.frame_slip[15:0] takes the raw domain's u_deskew.word_valid
   FAIL raw crossing: jtr_path u_regs.status[1:0] takes the raw domain's u_history.lead[0][7:0], u_history.valid_q[3:0]

and on the release it passes with 55 kept registers qualified and two
synchronizer first stages. The bench run ``slip`` takes a slip through every
kind of restart on both parities of the east words. Its first version found
one more fault in the new RTL: a pulse that no edge samples also held off the
word due two edges after the cut, whose slip was not given back. The give-back
now looks at ``core_rst_n`` at the word's edge as well as at the next.

**Specification.** The switch points of ``COEF``, ``DMAT``, ``KP``, ``KI``,
``FRAME_LEN`` and ``FRAME_SLIP`` writes, the edges at which reads sample top
and path registers, the set and clear edges of the status bits, the register
named in the west interface (``PATH_STATUS``), readback of unused bits and of
``PATH_OFFSET`` 255, where the flushes start, restarts close together and the
latency across a skip are now given by edge. A read of a path register returns
it as held between edges A + 3 and A + 4, where the item asked for A + 2 and
A + 3: the path registers ``cfg_rdata`` again at every edge, and the top takes
it at A + 5.

Layout
------

The synthesized top first came with 117 clock gates. The 2.0 top had none, as
synthesis gated no register behind the asynchronously cleared datapath reset,
and with that reset now synchronous it gated the loop, tracker and decoupling
registers in groups of up to 25. Their trees behind the one gate tap put top
registers up to 0.8 ns away from the partitions' boundary (interface skew
0.398 to 0.806 ns against 100 ps). The top's synthesis now infers no clock
gates, and the partition's synthesis is unchanged (the same netlist, byte for
byte).

The first layouts then left the deskew and framer region at 2.75 spare
clusters within 200 um against the rest's 3.34, because the loop room took 15
of the 34 clusters. The loop room is now sought within 185 um of every loop
filter register, below the check's 200 um, and takes 9, which leaves 6 for the
likely modules: 3.97 against 2.92, at 2.31% of the top's cells.

The top's mean clock arrival at slow was 1.705 ns with 35 spare clusters and
1.456 ns with 34, on the same RTL, since the clock stage then picked another
size for the partitions' feed (partition clock pins at 0.657 against
0.424 ns). The release's layout gives 1.456 ns against the limit of 1.70 ns,
and the flow does not hold that margin for other placements. With 36 clusters
the spare share came to 2.52% of a top whose repair had left 24,326 cells,
over the 2.5% bound.

Sign-off
--------

From a fresh clone of 5d1dbfe with an empty build folder and an empty
``HOME`` we ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt both levels
from synthesis to GDS, signed off the four configurations and ran our own
checks on that build. ``--record`` wrote the new figures to
``runs/signoff.csv`` instead of comparing them, since the new layouts moved
them; the ``record`` check therefore reads N/A. ``make handoff`` and ``make
compare-manifests`` ran in the same checkout afterwards, and ``.ci/run`` from
another fresh clone of the same commit with an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at all four configurations, every own check passed,
       "every level SIGNOFF PASS and every check passed"
     - 4,990 s
   * - ``make handoff``
     - PASS, 33 files (``runs/handoff_manifest_2.1.txt``)
     - under a minute, on the built layouts
   * - ``make compare-manifests``, against 2.0's hand-off with the top's
       abstract
     - PASS, every difference listed as a rebuilt hand-off's; the partition's
       two SDCs and the top's shift SDC the same
     - under a second
   * - ``.ci/run``
     - 7 steps passed
     - 413 s

Summary of ``make signoff``:

.. code-block:: text

   build                PASS    145 s
   signoff jtr_path_146 PASS   1039 s  SIGNOFF PASS
   signoff jtr_path     PASS    929 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   1285 s  SIGNOFF PASS
   signoff jtr_top      PASS   1357 s  SIGNOFF PASS
   flat-timing          PASS     22 s
   flat-timing-133      PASS     22 s
   clock-figures        PASS     10 s
   spare-cells          PASS      2 s
   scan-sim             PASS      3 s
   xcheck               PASS      0 s
   reset-crossings      PASS      3 s
   check-floorplan      PASS      2 s
   floorplan-1.3        PASS     32 s
   check-targets        PASS      3 s
   check-views          PASS     12 s
   check-lef            PASS      1 s
   check-lef-top        PASS      2 s
   bus-routes           PASS      6 s
   path-record          PASS     28 s
   boundary-record      PASS      3 s
   equivalence          PASS     16 s
   retimed-equivalence  PASS     68 s

Figures of the four configurations (sign-off's ``figures`` lines):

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
     - +0.251 ns
     - +0.058 ns
     - 134.0 mW
     - 0.061%, 0.058%
   * - ``jtr_top``
     - +0.934 ns
     - +0.058 ns
     - 121.8 mW
     - 0.056%, 0.053%

The partition has 17,421 logic cells (17,672 synthesized) and the top 19,077
(19,503), 88,761 in all. In 2.0 the slacks were +0.052, +0.735, +0.269 and
+0.952 ns, hold +0.091 and +0.094 ns, and power 26.8 and 131.3 mW at
146.3 MHz. The routed files of the run have these SHA-256 (first eight digits):
top DEF 8c006016, top netlist 3da91da1, partition DEF 7d062cc4, partition
netlist 8d96ae0f, top GDS 40ce2d94, partition GDS a7ecab70. The top and
partition DEFs and the top netlist equal those of the working build of the
same inputs.

Coverage and mutants of the top at 146.3 MHz: lines 570 of 571, branches 240
of 244 (not ``jtr_loop_filter.sv`` lines 23 and 30, the step's and the
integrator's saturation, nor ``jtr_history.sv`` line 68); mutants 29 of 30 and
18 of 20 caught, the survivors those of 2.0 (bit 3 of the Farrow filter's
pending count less one stuck at 0, the equalizer's ``sum_valid`` without
reset). The partition's configurations caught 30 of 30 and 20 of 20. The nine
faults of the top were caught, the three whose patches were remade on the new
RTL among them. The full proof of the routed top took 16 s.

``make compare-manifests`` gives the constraints' difference as "the
constraints take the period of either grade", its fixed wording for a rebuilt
hand-off; the function SDC of the top differs only in the comment on
``rst_n``. The bus-route reports, the path record and the view record name the
checkout as 5d1dbfe-dirty, since ``--record`` had rewritten
``runs/signoff.csv`` by the time they ran.

Not run or not checked
----------------------

- No ``--release`` run was made for 2.1, so no run has compared the four
  configurations' figures with the renewed ``runs/signoff.csv``.
- The kit's stricter antenna deck (``make antenna-strict``) was not run on the
  2.1 layouts.
- ``tb/check_bench.sh`` gained entries for the new runs' bench faults; each
  was run on its own, and the script as a whole was not.
- The check-floorplan rule for synchronizer order changed for ``east_sync``,
  and no spoilt chain was made to see the changed rule fail.
- The AXI reset's crossings are not judged by ``make reset-crossings``.
