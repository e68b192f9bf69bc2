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
