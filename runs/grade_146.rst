Release 2.0: the 146.3 MHz grade
================================

Release 2.0 is the 1.3 block, cycle for cycle, at ``clk`` 6.835 ns and ``aclk``
13.670 ns, with both levels laid out again from their floorplans. The same
layouts are signed off at 133 MHz as well. This record follows the work from
the probe to the closed layouts. Unless a line names another run, layout
figures come from the flow's own timing of the build of commit 1914b4b, whose
layouts later commits leave as they are, and sign-off figures from the runs
named in Sign-off.

Probe and plan
--------------

The probe (``runs/grade_146_probe.rst``) placed the folded 1.3 RTL at
6.835 ns. The partition failed in the equalizer's multiply-add (-0.342 ns
after repair, -1.510 ns placed), in Farrow stage 3 (-0.360 ns) and on its
reset inputs (-0.360 ns, a budget matter); the routed 1.3 top, timed flat,
failed in the equalizer (-0.406 ns), in the top's loop filter (``kp`` into
``step`` -0.296 ns, from clock skew between register taps) and by less than
0.1 ns in each Farrow stage. The plan (doc/plan.rst, Speed grade 146.3 MHz)
was committed at faaa5a8, ahead of the RTL changes, and revised at 5918a8b
after its review (doc/design_review.rst, Speed grade review).

Retiming
--------

Both units keep every latency and every output bit; the locked bench passed at
``+period_ns=6.835`` and at 7.518 after each change, with
``bench_sample_to_symbol_cycles=22`` and ``bench_decision_to_phase_cycles=10``.
The figures below are the partition placed with repair at 6.835 ns, before
(commit 5e44e70, with the 2.0 budgets) and after each change, each from its own
build; the synthesis estimate is gatesyn's (tools notes).

.. list-table:: Equalizer (commit 83acbac), slack in ns and cells on the worst path
   :header-rows: 1

   * - Stage
     - Before
     - After
     - What moved
   * - Multiply-add into ``real_*``, ``imag_*``
     - +0.145 (42)
     - +0.208 (36)
     - gives the last adder level: each half sum is two partial sums by
       antenna pair
   * - Round into ``y_round``
     - +0.636 (26)
     - +0.654 (35)
     - takes the final sum of the four partial sums with the bias
   * - Output into ``y``
     - +5.795 (0)
     - +4.197 (5)
     - takes the saturation, which had no logic stage before

The change adds 100 register bits a path. Synthesis fits each path to the
clock, so much of the gain went into smaller logic.

.. list-table:: Farrow filter (commit 178182f), slack in ns and cells on the worst path
   :header-rows: 1

   * - Stage
     - Before
     - After
     - What moved
   * - Load cycle into the input register
     - +1.80
     - +0.318 (36)
     - takes the cubic coefficients a3, a2, a1 and p0 from the window (I) and
       from a holding register (Q)
   * - Stage 1
     - +0.150 (41)
     - +0.466 (32)
     - gives the coefficient sums; adds its coefficient inside the product
   * - Stage 2
     - +0.159 (37)
     - +0.312 (31)
     - adds its coefficient inside the product
   * - Stage 3 into ``z_i`` and ``xo_iq``
     - +0.145 (35)
     - +0.230 (33)
     - nothing: not retimed (finding below)

Finding: Farrow stage 3 cannot be retimed at fixed latency. Every operand but
``p0`` and ``mu`` comes from ``h1``, stage 2's own result, the only idle cycles
are Q's before stage 1 and I's after stage 3, and ``xo_iq`` takes Q straight
from stage 3. Moving the ``p0`` term into stage 2 (12 registers more) gave no
gain (+0.218 against +0.230 ns), so it was left out. Its logic is unchanged,
and its gain above is placement alone. The change adds 24 registers a path,
and by the synthesis estimate the load cycle is now the unit's worst path.

Closure
-------

Each class of failure, its cause and the fix, in the order met:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Class
     - Cause
     - Fix
   * - Partition inputs: reset recovery (-0.36 ns), exchange valid into the
       equalizer's start (-0.21 ns), enables of ungated input registers
       (-0.85 ns routed)
     - 5.5 ns outside left 1.335 ns for a tree or a high-fanout select
     - 4.5 ns outside for inputs that come from registers of the top or of
       a partition (doc/plan.rst, Partition budget)
   * - Logic-limited partition stages
     - 32 to 42 cells in one cycle
     - the retiming above
   * - Top loop paths across register taps
     - each register on its nearest tap split the loops
     - each loop and its gains on one tap from the placed registers
   * - Trunk gate tap without load
     - synthesis at 6.835 ns gates no top register (late enables)
     - the trunk leaves the gate tap out
   * - Interface skew 250 ps (slow)
     - partition registers behind their own clock gates up to 150 ps early;
       the top's chain tuned for a partition tree 0.2 ns deeper
     - boundary registers keep multiplexers; one chain stage
   * - Interface skew 111 to 184 ps (slow), varying from build to build
     - the partition's boundary spread after routing, the top aimed at the
       partition's midpoint rather than its boundary registers, scan pairs
       with gated chain ends and AXI-clock segment heads
     - boundary leaf trim after the tree and after routing (strength 4 and
       up), the top's trim aimed at the boundary offset that the partition
       writes, chain stage and hub trimmed first, delay stages for early
       taps, scan chains that start and end on ungated flops
   * - Clock slew 177 ps at typical (sign-off ``clocks``, 24 pins)
     - the boundary trim sized leaves down to strength 1
     - strength 4 at least in the partition, 2 at the top
   * - Spare rules
     - clusters placed from a trial placement that the real one did not
       follow; no room for a second loop change
     - clusters after global placement; three complete clusters within
       200 um of every loop filter register
   * - Fault items not found at 146.3 MHz
     - the bench's items carry ``period_ns=6.835``
     - faults per grade, with that grade's item names

Placed timing before detailed routing met the target of 5% of the period
(-0.34 ns) at both levels, with no overflow: after global routing the
partition read +0.019 ns and the top +0.109 ns at slow.

.. list-table:: The routed layouts at 6.835 ns, the flow's own timing (ns)
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``jtr_path``
     - +0.012
     - +0.230
     - +0.103
   * - ``jtr_top`` (with the partition's views)
     - +0.277
     - +0.339
     - +0.102

Worst paths after routing
-------------------------

From ``make path-record`` on the build of 1914b4b, mode ``func``, setup at
slow and hold at fast (``build/flow/path_record/closed_paths.rst``):

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup (ns)
     - Worst path and its limit
     - Hold (ns)
   * - ``jtr_path`` alone
     - +0.009
     - ``ant_valid[0]`` into ``u_history.sample_q[6]``: the west samples' budget
       of 5.5 ns outside, with 120 ps of hold cells on the path
     - +0.103
   * - ``jtr_top`` with the views
     - +0.277
     - delay-line SRAM ``B_DOUT[8]`` into ``u_deskew.east_soft[60]``: the
       SRAM's clock-to-output, 5.61 ns at slow
     - +0.102
   * - Flat
     - +0.277
     - as the top; the equalizer's ``u`` into ``imag_ui[1]`` follows at
       +0.290 (27 logic cells, 404 ps of wire)
     - +0.102

The partition's worst path is now a port path, whose budget the partition
cannot move: the west samples come from the top's ports with 3.0 ns outside
and about 30 um of wire. Flat, that path has +1.353 ns (*Bus plan*). At a
clock 10% faster than the grade (6.214 ns) the flat block fails by -0.344 ns
at 603 endpoints, 516 of them logic-limited and 87 on the SRAMs'
clock-to-output.

Clock, IR drop and power against 1.3
------------------------------------

Clock figures are ours, flat with SPEF (``make clock-figures``, build of
1914b4b); IR drop and power are sign-off's (``ir`` and ``power``) of the
whole run named in Sign-off. The 1.3 figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (7.518 ns)
     - 2.0 at 7.518 ns
     - 2.0 at 6.835 ns
   * - Interface skew, slow (fast)
     - 73 to 77 ps (42 to 44)
     - 92 to 95 ps (39 to 43), the same layout
     - 92 to 95 ps (39 to 43)
   * - Mean clock arrival at the top's registers, slow
     - 1.522 ns
     - 1.441 ns
     - 1.441 ns
   * - Partition power
     - 24.79 mW
     - 26.2 mW
     - 28.9 mW
   * - Top power, partitions included
     - 121.0 mW
     - 126.8 mW
     - 139.5 mW
   * - Static IR drop, partition VDD and VSS
     - 0.047%, 0.052%
     - 0.040%, 0.055%
     - 0.044%, 0.061%
   * - Static IR drop, top VDD and VSS
     - 0.065%, 0.061%
     - 0.055%, 0.059%
     - 0.060%, 0.065%

The clock figures do not depend on the period. The interface skew is within
the 100 ps target and the mean arrival within 1.70 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record``, started at commit 60bb8e9 on the
build of 1914b4b's layouts, four jobs a level (``runs/signoff.csv`` renewed).
The floorplan check against 1.3 came into ``make signoff`` after the run had
started, so the run does not hold it; it passed on its own:

.. code-block:: text

   build                PASS      9 s
   signoff jtr_path_146 PASS   1744 s  SIGNOFF PASS
   signoff jtr_path     PASS   1560 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   2277 s  SIGNOFF PASS
   signoff jtr_top      PASS   2369 s  SIGNOFF PASS
   flat-timing          PASS      6 s
   flat-timing-133      PASS      5 s
   clock-figures        PASS      5 s
   spare-cells          PASS      9 s
   scan-sim             PASS     10 s
   xcheck               PASS      0 s
   check-floorplan      FAIL      4 s
   check-targets        FAIL     13 s
   check-views          PASS      9 s
   check-lef            PASS      3 s
   bus-routes           PASS      6 s
   path-record          PASS      9 s
   fold-compare         PASS      1 s
   equivalence          PASS   1118 s
   retimed-equivalence  FAIL   2819 s
   jtr_path: SIGNOFF PASS jtr_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
   jtr_path_146: SIGNOFF PASS jtr_path_146: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
   jtr_top: SIGNOFF PASS jtr_top: 31 passed; not applicable: frozen, rebuilt, record
   jtr_top_146: SIGNOFF PASS jtr_top_146: 31 passed; not applicable: frozen, rebuilt, record
   signoff: not signed off, 3 of 20 items failed or did not run

   jtr_path_146  setup +0.005 ns, hold +0.103 ns, power 28.9 mW, IR 0.061%
   jtr_path      setup +0.688 ns, hold +0.103 ns, power 26.2 mW, IR 0.055%
   jtr_top_146   setup +0.307 ns, hold +0.084 ns, power 139.5 mW, IR 0.065%, 94,279 cells in all
   jtr_top       setup +0.990 ns, hold +0.084 ns, power 126.8 mW, IR 0.059%

The three items that failed are the partition's start utilization (both
checks) and the retimed units' proof, which gave no answer for either unit
(2,819 s for both). ``record`` was not applicable, since the run renewed
``runs/signoff.csv``.

Our own checks on the same build, run one by one beside the sign-off of the
levels (the whole run repeats them after the levels):

.. code-block:: text

   make flat-timing              flat timing: 4 reports, every limit met   (6.835 ns)
   make flat-timing GRADE=133    flat timing: 4 reports, every limit met   (7.518 ns)
   make clock-figures            clock-figures: PASS
   make spare-cells              spare-cells: PASS, 34 complete clusters, 2.38% of the top's cells
   make scan-sim                 scan-sim: every chain of both levels passed
   make xcheck, make sim         xcheck PASS; every run PASS at 7.518 and 6.835 ns
   make check-floorplan          jtr_path: 63695 checks passed, 1 failed (utilization 55.25%)
   make check-floorplan-1.3      compare-floorplans: PASS, 348 signal pins and 8 macros the same
   make check-views              check-views: every bus within its limit
   make check-lef                check-lef: PASS
   make bus-routes               bus-routes: PASS, 0 crossings
   make fold-compare             fold-compare: PASS, 105 files
   make top-equivalence          equivalent (exit 0), 1,218 s
   make retimed-equivalence      equalizer: exit 2 (no answer, 1,494 s); Farrow filter: exit 2 (1,478 s)
   make antenna-strict           antenna-strict: PASS, 0 items
   make handoff                  handoff: PASS (31 files); compare-manifests: PASS, every difference listed
   .ci/run                       4 passed, 2 failed (flow and floorplan, on the utilization), 585 s

What failed or went unchecked
-----------------------------

- The partition's start utilization, 55.25% against 52% (README, Open
  points). ``make check-floorplan``, ``make check-targets`` and CI's flow and
  floorplan steps fail on it.
- The retimed units' proof against 1.3 gives no answer for either unit.
- Mutants survive below the equalizer's rounding; the locked cases cannot
  change in this release.
- The partition's worst path at sign-off is +0.005 ns, a west sample's port
  path, which repair built with hold cells on it.
- The release run from a clean checkout, and with it the README's figures
  from that run, was not made in this work.
- The bus plan's figures come from the build of 9f9b5e5, before the last
  clock balance changes; the exchange route is 1.573 ns in the final build
  against 1.630 ns there.
