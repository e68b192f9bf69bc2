Release 2.0: the 146.3 MHz grade
================================

Release 2.0 is the 1.3 block, cycle for cycle, at ``clk`` 6.835 ns and ``aclk``
13.670 ns, with both levels laid out again from their floorplans. The same
layouts are signed off at 133 MHz as well. This record follows the work from
the probe to the closed layouts. Unless a line names another run, layout
figures come from the flow's own timing of the build of commit 58dc7e4, whose
layouts later commits leave as they are, and sign-off figures from the runs
named in Sign-off. The first closed build, of commit 1914b4b, started placement
at 55.25% utilization; Start utilization says how the partition came back to
52.67%.

Probe and plan
--------------

The probe (``runs/grade_146_probe.rst``) placed the folded 1.3 RTL at
6.835 ns. The partition failed in the equalizer's multiply-add (-0.342 ns
after repair, -1.510 ns placed), in Farrow stage 3 (-0.360 ns) and on its
reset inputs (-0.360 ns, a budget matter); the routed 1.3 top, timed flat,
failed in the equalizer (-0.406 ns), in the top's loop filter (``kp`` into
``step`` -0.296 ns, from clock skew between register taps) and by less than
0.1 ns in each Farrow stage. The plan (*Plan*, Speed grade 146.3 MHz) was
committed at faaa5a8, ahead of the RTL changes. Its review (*Design review*,
Speed grade review) and the revision that followed it came at 5918a8b, after
the first forms of both retimed units (83acbac, 178182f) were committed, so
those forms were written against the plan as first committed.

Retiming
--------

Both units keep every latency and every output bit; the locked bench passed at
``+period_ns=6.835`` and at 7.518 after each change, with
``bench_sample_to_symbol_cycles=22`` and ``bench_decision_to_phase_cycles=10``.
The figures below are the partition placed with repair at 6.835 ns, before
(commit 5e44e70, with the 2.0 budgets) and after each change, each from its own
build; the synthesis estimate is the synthesis tool's own (``tools/README.rst``).

The Before columns are the 1.3 RTL built at 5e44e70 with the 2.0 budgets, where
repair met the multiply-add at placement (+0.145 ns). The probe's -0.342 ns
came from its first run, with the resets at 5.5 ns outside; in its second run
(resets at 4.5 ns) the worst path was ``xi_valid`` at -0.206 ns, so the
multiply-add already stood better than that. The build of 5e44e70 still
missed once routed (-0.044 ns, ``runs/runs.rst``), and the routed 1.3 top
missed flat by -0.406 ns in the equalizer, so the retiming went ahead. Why
repair did better with the 2.0 budgets was not traced.

.. list-table:: Equalizer (commits 83acbac and c00ebd9), slack in ns and cells on the worst path
   :header-rows: 1

   * - Stage
     - Before
     - 83acbac
     - c00ebd9
     - What moved
   * - Multiply-add into the half sums
     - +0.145 (42)
     - +0.208 (36)
     - +0.207 (31)
     - gives the last adder level: each half sum is two partial sums by
       antenna pair
   * - Round into ``y_round``
     - +0.636 (26)
     - +0.654 (35)
     - +0.689 (27)
     - takes the final sum of the partial sums with the bias
   * - Output into ``y``
     - +5.795 (0)
     - +4.197 (5)
     - +4.452 (5)
     - takes the saturation, which had no logic stage before

The first form (83acbac) added 100 register bits a path: both partial sums of
each half sum whole. The second (c00ebd9) keeps each partial sum from bit 10 up
and one 11-bit sum of the two partial sums' low ten bits, which the multiply-add
stage adds in a short carry chain, so it adds 64 bits. The round stage still
sees every carry, and the output is bit for bit that of 1.3. Synthesis fits
each path to the clock, so much of the gain went into smaller logic. The c00ebd9
column is the build of 235cb2f (with the synthesis settings of Start
utilization below), placed and repaired (``6_dpl``).

.. list-table:: Farrow filter (commits 178182f and c00ebd9), slack in ns and cells on the worst path
   :header-rows: 1

   * - Stage
     - Before
     - 178182f
     - c00ebd9
     - What moved
   * - Load cycle into the input register
     - +1.80
     - +0.318 (36)
     - +0.395 (30)
     - takes the cubic coefficients a3, a2, a1 and p0, from the window (I)
       and then from the Q samples held at the load
   * - Stage 1
     - +0.150 (41)
     - +0.466 (32)
     - +0.282 (38)
     - gives the coefficient sums; adds its coefficient inside the product
   * - Stage 2
     - +0.159 (37)
     - +0.312 (31)
     - +0.304 (32)
     - adds its coefficient inside the product
   * - Stage 3 into ``z_i`` and ``xo_iq``
     - +0.145 (35)
     - +0.230 (33)
     - +0.238 (41)
     - nothing: not retimed (finding below)

The first form (178182f) computed the coefficients of both halves in the load
cycle, with two coefficient blocks, and held Q's in 64 registers. The second
(c00ebd9) keeps one block: the load cycle takes the window's I half, and the
next cycle takes the four Q samples held at the load. The select is ``busy[0]``,
a register. This is exact only because loads never come in consecutive cycles:
the history takes a slot at even reads alone, and the unit asserts it.

Finding: Farrow stage 3 cannot be retimed at fixed latency. Every operand but
``p0`` and ``mu`` comes from ``h1``, stage 2's own result, the only idle cycles
are Q's before stage 1 and I's after stage 3, and ``xo_iq`` takes Q straight
from stage 3. Moving the ``p0`` term into stage 2 (12 registers more) gave no
gain (+0.218 against +0.230 ns), so it was left out. Its logic is unchanged,
and its gain above is placement alone. The first form added 24 registers a
path, the second 12.

Start utilization
-----------------

The outline is kept, so the partition must start placement within one point
of 52%. The first closed build (1914b4b) started at 55.25%, and ``make
check-floorplan``, ``make check-targets`` and CI's flow and floorplan steps
failed on it. Synthesis of the partition at 6.835 ns told where the area went.
Each row is one synthesis of ``jtr_path`` with the 2.0 constraints unless
noted, with the synthesis script of ff1698e (port registers ungated) at medium
effort; the area includes the SRAM (96,267 um2), and the
start of placement adds about 14.6 um2 a register for the scan flop.

.. list-table:: Partition synthesis, at the synthesis version of ``tools/README.rst`` (the runs of this section)
   :header-rows: 1

   * - Sources and settings
     - Registers
     - Area (um2)
   * - 1.3 RTL (9d5eddc) with its own constraints (7.518 ns) and the synthesis
       script of ff1698e
     - 1,297
     - 321,094
   * - 1.3 equalizer and Farrow in the 2.0 RTL
     - 1,297
     - 326,511
   * - 2.0 RTL of ff1698e (both first forms)
     - 1,421
     - 338,460
   * - the same, 1.3 equalizer
     - 1,321
     - 334,468
   * - the same, 1.3 Farrow
     - 1,397
     - 332,424
   * - the same, every register may take a clock gate
     - 1,421
     - 335,948
   * - second Farrow form
     - 1,409
     - 330,926
   * - and second equalizer form (c00ebd9)
     - 1,373
     - 330,405
   * - and the equalizer's second tap word gated
     - 1,373
     - 327,445
   * - and up to eight bits behind a clock gate
     - 1,373
     - 325,269
   * - and high effort (235cb2f)
     - 1,373
     - 322,439

So the tighter clock took about 5,400 um2, the first equalizer form 4,000 and
its 100 scan flops 1,500 more, the first Farrow form 6,000, and the ungated port
registers 2,500. The three changes that stand:

- the second retimed forms of both units (c00ebd9);
- synthesis settings of the partition (235cb2f): high effort, up to eight bits
  behind one clock gate (the gate's drive alone had split them into fours and
  fives, 230 gates), and the gate for the equalizer's second tap word, which
  does not meet the port and had been ungated with the first;
- nothing else: the eight ungated port groups stay, since the interface skew
  needs them.

With the 1.3 equalizer instead of the second form the synthesis came to
322,804 um2 with 1,309 registers at high effort, so the retiming now costs
about 600 um2 at the start of placement. The seed alone moved the same netlist
by 1,500 um2 (two further draws at medium effort). The partition now starts at
**52.67%** (``make check-floorplan``, build of 235cb2f and later), against
55.25%.

The leaner forms changed the partition's clock tree and port paths, which the
closure below follows.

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
       a partition (*Plan*, Partition budget)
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

The leaner partition (from 235cb2f) was closed again. Its classes, in the order
met:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Class
     - Cause
     - Fix
   * - ``xo_iq[19]`` +0.06 ns in the partition's ECO, -0.016 ns in its final
       timing
     - the ECO's clock trim moves the registers' mean arrival, from which the
       port budgets count, after the budgets were read (0.08 ns)
     - the ECO reads the budgets again after the trim and keeps 0.05 ns of
       setup in hand (84669a8)
   * - Interface skew 110 to 146 ps (slow)
     - the configuration bus registers 100 ps late in the partition: an
       inverter of strength 2, left by the tree builder, drives seven leaves
       that the trim had made strength 8; boundary spread 161 ps
     - the boundary trim sizes branch cells too (spread 64 ps)
   * - ``xo_iq`` ports -0.068 ns after the ECO
     - setup repair took no step on repeaters of strength 1 that drive the
       route to the pin (0.085 pF)
     - the ECO tries the repeaters of each path that still fails at stronger
       sizes (five sized, +0.059 ns)
   * - Interface skew 177 to 211 ps (slow)
     - the boundary registers now stand 82 ps before the partition's midpoint;
       the top's clock stage aimed at the midpoint, and the routed trim can
       only slow the top's taps
     - the top's clock stage aims at the boundary registers (92 to 93 ps)
   * - Shift-mode hold at the AXI outputs, -0.026 ns flat
     - in shift the AXI clock's registers take ``clk`` about 0.1 ns ahead of
       the mean arrival that the port budgets count from; only the function
       mode was repaired
     - a last top stage, ``11_shift``, repairs hold in the shift mode on the
       routed database (76 hold buffers, +0.228 ns flat)
   * - Views against flat timing, 21 to 23 ps on every bus (``make
       check-views``, limit 20 ps)
     - the partition's clock pin lies on the east edge, 900 um of wire from
       the tree's root, and the view takes that wire (88 fF) as the pin's
       capacitance, which slows the top's driver
     - a buffer beside the pin drives the wire from inside the partition;
       the views' clock pins now agree with flat timing to 0.1 ps
   * - Interface skew 110 to 114 ps (slow) after the pin buffer
     - a top register tap of 518 registers sized to ``buf_4`` for their mean
       left its far leaves 50 to 75 ps late even at ``inv_16``
     - register taps are sized for their farthest register (79 to 81 ps)
   * - Exchange route 2.323 ns at 7.518 ns, against 2.262 ns
     - with setup slack in hand, repair left inverters of strength 1 driving
       0.14 pF of bus wire
     - the top's ECO makes every repeater of strength 1 or 2 with an edge over
       0.4 ns strength 4 (348 cells; longest route 1.313 ns)
   * - ``west_samples`` and ``scan`` views 89 ps optimistic (exception limit
       50 ps)
     - the port budgets' reference register: with views the mean arrival is
       taken over the top's registers alone, which now stand about 0.1 ns
       before the partitions' registers
     - none in the layout; the exceptions of ``make check-views`` give the
       offset (100 ps limit), and flat the west samples keep +1.836 ns and the
       scan inputs +1.926 ns (``runs/boundary_2.0.rst``)

These fixes are in 3f3b9bb and 58dc7e4. Placed timing before detailed routing
met the target of 5% of the period (-0.34 ns) at both levels, with no overflow:
after global routing the partition read -0.087 ns and the top +0.150 ns at
slow (the first closed build: +0.019 and +0.109 ns).

.. list-table:: The routed layouts at 6.835 ns, the flow's own timing (ns)
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``jtr_path``
     - +0.038
     - +0.242
     - +0.090
   * - ``jtr_top`` (with the partition's views)
     - +0.255
     - +0.347
     - +0.106

Three setup figures stand for the partition on this build: +0.038 ns in the
flow's final report above, +0.067 ns in the path record below, which reads the
flow's SPEF in a session of its own, and +0.052 ns at sign-off, which extracts
the layout itself. The 29 ps between the first two was not traced. The top's
fast hold reads +0.106 ns in the flow and +0.105 ns in the path record.

Worst paths after routing
-------------------------

From ``make path-record`` on the build of 58dc7e4, mode ``func``, setup at
slow and hold at fast (``runs/closed_paths_2.0.rst``, the same record from the
whole sign-off of 99fc7f0):

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup (ns)
     - Worst path and its limit
     - Hold (ns)
   * - ``jtr_path`` alone
     - +0.067
     - ``ant_valid[0]`` into ``u_history.sample_q[3]``: the west samples'
       budget of 5.5 ns outside
     - +0.090
   * - ``jtr_top`` with the views
     - +0.255
     - delay-line SRAM ``B_DOUT[12]`` into ``u_deskew.east_soft[24]``: the
       SRAM's clock-to-output, 5.57 ns at slow
     - +0.105
   * - Flat
     - +0.255
     - as the top
     - +0.074

The partition's worst path is a port path, whose budget the partition cannot
move: the west samples come from the top's ports with 3.0 ns outside and
about 30 um of wire. Flat, that path has more than 1.8 ns (*Bus plan*). At a
clock 10% faster than the grade (6.214 ns) the flat block fails by -0.366 ns
at 504 endpoints, led by the SRAMs' clock-to-output into the deskew lines and
then logic in the decoupling matrix, the equalizer's multiply-add and Farrow
stage 3.

Clock, IR drop and power against 1.3
------------------------------------

Clock figures are ours, flat with SPEF (``make clock-figures``, build of
58dc7e4); IR drop and power are sign-off's (``ir`` and ``power``) of the runs
that recorded the build of 58dc7e4 (``runs/signoff.csv``: the partitions'
whole runs and the tops' timing, power and IR groups), which the release run
repeats. The 1.3 figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (7.518 ns)
     - 2.0 at 7.518 ns
     - 2.0 at 6.835 ns
   * - Interface skew, slow (fast)
     - 73 to 77 ps (42 to 44)
     - 79 to 81 ps (39 to 48), the same layout
     - 79 to 81 ps (39 to 48)
   * - Mean clock arrival at the top's registers, slow
     - 1.522 ns
     - 1.407 ns
     - 1.407 ns
   * - Partition power
     - 24.79 mW
     - 24.4 mW
     - 26.8 mW
   * - Top power, partitions included
     - 121.0 mW
     - 119.4 mW
     - 131.3 mW
   * - Static IR drop, partition VDD and VSS
     - 0.047%, 0.052%
     - 0.033%, 0.047%
     - 0.036%, 0.052%
   * - Static IR drop, top VDD and VSS
     - 0.065%, 0.061%
     - 0.056%, 0.059%
     - 0.061%, 0.065%

The clock figures do not depend on the period. The interface skew is within
the 100 ps target and the mean arrival within 1.70 ns.

Sign-off
--------

The release run of 28cf747 (``runs/release_2.0.rst``) rebuilt the layouts of
58dc7e4 bit for bit and gave SIGNOFF PASS at ``jtr_path_146`` (30 passed),
``jtr_path`` (30), ``jtr_top_146`` (32) and ``jtr_top`` (32) under
``--release``, with every own check passed, in 7,793 s. Before it, the build of
58dc7e4 was recorded: the whole sign-off of both partition configurations and
the timing, power, IR, routing and levels groups of both tops, with
``--record`` (``runs/signoff.csv``), beside our own checks run one by one.

.. code-block:: text

   jtr_path_146: SIGNOFF PASS jtr_path_146: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
   jtr_path:     SIGNOFF PASS jtr_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
   jtr_top_146:  SIGNOFF PARTIAL jtr_top_146 (not signed off): 11 passed; not applicable: record
   jtr_top:      SIGNOFF PARTIAL jtr_top (not signed off): 11 passed; not applicable: record
   make top-equivalence     equivalent (exit 0), 1,380 s (1,372 s in the checker)
   make retimed-equivalence nine parts PASS, 132 s
   make antenna-strict      PASS, 0 items, 1,797 s
   .ci/run at 28cf747       6 passed, 727 s

First closed build
~~~~~~~~~~~~~~~~~~

The build of 1914b4b, before the start utilization was met, had its own whole
sign-off: ``make signoff SIGNOFF_FLAGS=--record``, started at commit 60bb8e9,
four jobs a level.

.. code-block:: text

   build                PASS      9 s
   signoff jtr_path_146 PASS   1744 s  SIGNOFF PASS
   signoff jtr_path     PASS   1560 s  SIGNOFF PASS
   signoff jtr_top_146  PASS   2277 s  SIGNOFF PASS
   signoff jtr_top      PASS   2369 s  SIGNOFF PASS
   check-floorplan      FAIL      4 s
   check-targets        FAIL     13 s
   retimed-equivalence  FAIL   2819 s

   jtr_path_146  setup +0.005 ns, hold +0.103 ns, power 28.9 mW, IR 0.061%
   jtr_top_146   setup +0.307 ns, hold +0.084 ns, power 139.5 mW, IR 0.065%, 94,279 cells in all

The floorplan check and ``check-targets`` failed on the start utilization
(55.25%), and the retimed units' proof, then run by the equivalence checker,
gave no answer for either unit; every other item passed.

What failed or went unchecked
-----------------------------

- The layout tool crashed once with a bus error (exit 135) in the top's ECO
  stage of the build of 3f3b9bb; the same stage run again passed, and the
  release run did not meet it. Its cause was not traced.
- The top's mutant draw at 146.3 MHz left one of 30 mutants and two of 20
  control mutants alive (*Verification*, Release 2.0). The bench is locked
  and the cases keep release 1.3's words and edges, the hold case's new clamp
  aside, so no stronger test was added for them in this release.
- The views are 89 ps optimistic on the west samples and the scan inputs
  against flat timing, from the port budgets' reference register, which
  ``make check-views`` lists as exceptions.
- The retimed units' proof merges registers that it has proved equal; that
  this is sound rests on an argument read from the RTL
  (``formal/retimed/README.rst``).
- The stricter antenna deck ran on the build of 58dc7e4 outside ``make
  signoff``, once at the limit and, after the release, once from a floor of
  50 (worst 199.2, ``runs/antenna_strict.rst``).
