Release history
===============

The releases are listed newest first, each with its commit and the release
run that its figures come from. Their records, and the generated files that
they made (``runs/fold_compare.rst``, ``runs/handoff_manifest_1.1.txt``,
``doc/eco2_table.rst`` and others), name the make targets of their own trees
(``top12-*``, ``top13-*``, ``eco1-*``, ``rel11``), which the current tree no
longer has. Each release is rebuilt from its own commit (README, Releases).

Release 1.3
-----------

Release 1.3 is commit c8a4be7. It adds ``CTRL.HOLD`` to the routed top of
release 1.2 in metal alone, from six of its spare cells. No cell is added,
removed, moved or resized, and only Metal1 to Metal5 and Via1 to Via4 change.
Pins, outline and partition placements are those of every release, and the
partition and its hand-off files are those of 1.0, byte for byte. A change
inside the partition still needs all layers.

Release 1.3 is made as the requirements ask for a change to a frozen design. In
its tree, ``rtl/``, ``model/``, ``tb/`` and ``tests/cases`` hold the 1.2
function, and ``eco/1_rtl.patch`` to ``eco/3_bench.patch`` make the 1.3
function in a copy (``make top13-src``). ``make top13`` builds the ECO on the
routed 1.2 top that ``make top12`` rebuilds. ``scripts/eco2_plan.py`` chose the
spare cells and nets by distance into ``flow/top13/edits.txt`` and the plan's
table, and ``flow/top13/eco.tcl`` connects them and reroutes the touched nets.
The plan, the layers and the goals came first, in commit 00a700a (*Plan*, Loop
hold ECO). The change was reviewed (*Design review*, Loop hold review). The run
record is ``runs/eco2.rst``. ``runs/top13_spare_clusters.png`` shows the routed
1.3 top with its spare clusters and the six cells in use, and
``runs/eco2_changed_region.png`` the region that the ECO changed (``make
top13-picture``).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
checkout of c8a4be7 with an empty build folder and an empty ``HOME``, gave
SIGNOFF PASS at ``jtr_path`` and ``jtr_top_12``, SIGNOFF FAIL at
``jtr_top_13`` on ``equiv`` alone, and a pass of every own check. ``make
handoff`` passed, and its manifest (``runs/handoff_manifest_1.3.txt``) keeps
the 11 partition files and 2 constraint files of 1.2 byte for byte.
``.ci/run`` passed in 982 s (``runs/release_1.3.rst``). The run's records were
committed after c8a4be7.

Release 1.3 is not signed off at ``jtr_top_13``. Sign-off's ``equiv`` leaves
44 register bits of the decoupling matrix (``u_decouple.pair[0][1]`` and
``pair[1][1]``) undecided between the routed 1.3 top and the fresh synthesis of
the patched RTL, because the synthesis builds these two products, whose RTL did
not change, in another form than the 1.2 layout holds. Three attempts (the
plain synthesis, one that follows the 1.2 synthesis's operator choices, and
four times the time limit) gave the same 44 points, and so did a retry under
the sign-off command's version 1.6d on the build of commit 4e996c1 (634 s). A
synthesis that builds all 32 operators as the 1.2 synthesis chose them gave
the command the same problem, and that run was stopped without a verdict
(``runs/eco2.rst``). The item stands in ``signoff/pending`` with a ``tool:``
reason. ``make top13-equivalence`` of the 1.3 tree proves every register of the routed 1.3
top, these included, equal to the patched RTL, and sign-off's ``rtl`` check
passes. Every other check of the three levels passed, and so did every one of
our own.

Release 2.0 folded the 1.3 patches into the sources and locked the bench as
1.3's, so the item's configuration and its ``tool:`` row left the tree at
commit 9d5eddc; this record keeps them. ``signoff lock`` in a checkout of
c8a4be7 beside the locked files now reports LOCK FAIL: 5 of 13 locked files are
missing or changed, the two 146.3 MHz limits, which came later, and the
bench's ``tb/check_bench.sh``, ``tb/jtr_top_tb.sv`` and ``tb/run_verilator.sh``,
which that tree held as 1.2's with ``eco/3_bench.patch`` beside them.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure comes from the release run of commit c8a4be7
(``runs/release_1.3.rst``): the whole sign-off of the partition, the 1.2 top
and the 1.3 top under ``--release`` (at ``jtr_top_13`` every check passed but
``equiv``, which is open) and our own checks of that build. ``make
clock-coupling`` and ``make antenna-strict`` are not part of that run. Their
figures come from the build of commit 273a982, whose sign-off figures the
release run repeated (sign-off's ``record`` check). The slow corner is 1.08 V,
125 C with 5% OCV, and the fast one 1.32 V, -40 C. The clock figures are our
own, flat with SPEF (``make clock-figures``). At the slow corner they read
71 ps below sign-off's own mean arrival on ``clk`` (1.522 against 1.593 ns).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Run
   * - Loop hold (``CTRL.HOLD``)
     - *Interface and behaviour*, Loop hold
     - as specified, edge by edge
     - testbench run ``integral,then=hold``
   * - Core clock, setup
     - 7.518 ns, 0.22 ns uncertainty
     - +0.177 ns partition, +0.489 ns top (an estimate, with the
       partition's timing views), +0.277 ns flat
     - sign-off ``slack`` of each level, ``make flat-timing``
   * - Hold, every corner
     - 0.05 ns uncertainty
     - +0.054 ns partition, +0.094 ns top (estimate, as above),
       +0.030 (in shift; +0.061 in func) ns flat
     - as above
   * - AXI clock
     - 15.036 ns, derived, edge-aligned
     - met, with the gate's waveform (high 3.759 ns)
     - sign-off ``slack`` of the top
   * - ``HOLD`` register to the loop update, to the read data, into itself
     - within the clocks above
     - +0.808 ns setup (to the update), +0.227 ns hold (at its scan input),
       flat
     - ``make flat-timing`` (HOLD PATHS)
   * - ``LOOP_INTEGRAL`` read, integrators to ``s_axi_rdata``
     - within the clocks above
     - +3.096 ns setup, +0.030 ns hold, flat
     - ``make flat-timing``
   * - Scan shift
     - 40 ns
     - +27.074 ns setup, +0.030 ns hold, flat; every chain shifts, the
       ``HOLD`` register in chain 2
     - ``make flat-timing``, ``make scan-sim``
   * - Port budgets
     - west 3.0 ns, east 3.8 ns, AXI 7.5 ns
     - met, from the mean clock arrival
     - sign-off ``sdc`` and ``slack`` of the top
   * - Skew at the partition interfaces
     - 150 ps; from release 1.2 100 ps
     - 73 to 77 ps slow, 42 to 44 ps fast
     - ``make clock-figures``, ``make flat-timing``
   * - Mean clock arrival at the top's registers
     - from release 1.2 at most 1.70 ns at slow
     - 1.522 ns slow, 0.624 ns fast (1.521 and 0.623 ns in 1.2)
     - ``make clock-figures``
   * - Slew at the SRAM clock pins
     - at most 0.2 ns (plan)
     - 0.071 ns
     - ``make clock-figures``
   * - Coupling of the clock trunk, traced from ``clk``
     - release 1.2: less than 1.1's
     - 14.2% (0.342 of 2.412 pF; 14.1% in 1.2)
     - ``make clock-coupling``
   * - Exchange route between partitions
     - 3.7 ns left by the partition budget
     - 1.675 ns (``u_path1`` to ``u_path3``)
     - ``make flat-timing``
   * - Top signals over a partition, trunk wires included
     - none (bus plan)
     - none
     - ``make bus-routes``
   * - ECO: cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - sign-off ``goals`` and ``frozen`` of ``jtr_top_13``
   * - ECO: nets rerouted
     - at most 231 (21 nets whose pins change, ten neighbours each)
     - 23
     - as above
   * - ECO: masks
     - TopVia1, TopMetal1, TopVia2, TopMetal2 and the base layers unchanged
     - unchanged; Metal1 to Metal5 and Via1 to Via4 change
     - sign-off ``frozen``, ``make top13-masks``
   * - Spare cells after the ECO
     - those of the plan's table in use, every other spare on its tie, the
       clusters left and their reach reported
     - 6 in use as listed, 521 left, 28 complete clusters, 39 top registers
       over 200 um from one (farthest 297.1 um)
     - ``make top13-spare-cells``
   * - Pins, pin order, outline against release 1.2
     - unchanged
     - unchanged
     - sign-off ``frozen`` of ``jtr_top_13``
   * - Partition hand-off files against release 1.2
     - byte for byte
     - byte for byte
     - ``make handoff compare-manifests``
   * - Equivalence of the 1.3 top
     - proved against the patched RTL
     - proved by ``make top13-equivalence`` and sign-off ``rtl``; sign-off
       ``equiv`` against the fresh synthesis open (above)
     - as named
   * - Die
     - 1.6:1, at most 4,426,000 um2
     - 2,661.12 x 1,663.20 um, 1.600:1, 4,425,975 um2
     - sign-off ``goals`` of the top, ``make check-targets``
   * - Partition utilization at the start of placement
     - 52%
     - 51.71%
     - ``make check-targets``
   * - Channels between partitions
     - at most 30 um
     - 20.16 um
     - ``make check-targets``
   * - Static IR drop, VDD
     - 2.0% partition, 1.0% top, 3% together
     - 0.047% partition, 0.065% top, 0.112% together
     - sign-off ``ir`` of each level, ``make check-targets``
   * - Static IR drop, VSS
     - as for VDD
     - 0.052% partition, 0.061% top, 0.113% together
     - as above
   * - Antenna ratio, the kit's stricter deck
     - 200, up to 220 may stand
     - no item; worst 198.7 (as in 1.2)
     - ``make antenna-strict`` (outside CI, ``runs/antenna_strict.rst``)
   * - Power
     - none given
     - 121.0 mW (each partition 24.79 mW of it)
     - sign-off ``power`` of the top
   * - West sample to east symbol, beyond the offsets
     - at most 25 cycles
     - 22 (oldest base), 20 (newest)
     - testbench run ``latency``
   * - Slicer decision to applied phase
     - at most 12 cycles
     - 10
     - testbench run ``latency``
   * - Throughput
     - 2 cycles a symbol
     - 2.0
     - testbench run ``workload``
   * - Size
     - about 84,000 cells
     - 86,820 (4 x 17,009 + 18,784)
     - sign-off ``levels`` of the top

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

These points were open when release 1.3 was made.

- Sign-off's ``equiv`` of the 1.3 top (above).
- Our full equivalence proofs of the 1.2 and 1.3 tops took 1,121 and 1,130 s
  in the release run of c8a4be7, against 15 s for the 1.2 top in the 1.2
  release run with the same netlist. The cause is not traced; the checker's
  budget is 1,800 s (``runs/release_1.3.rst``).
- The merged GDS holds its write times, so two builds of the same layout give
  GDS files that differ in those records alone, and the manifest's GDS hash
  changes from run to run (``runs/release_1.3.rst``).
- The ECO's rerouted ``net2115`` couples 12.9 fF onto the output of
  ``u_regfile.kp[3]``, which takes 30 ps off the top's worst setup path
  (+0.519 to +0.489 ns at sign-off). A later metal change can take another
  copy of that signal.
- The bench's ``hold`` case has no clamp, so the clamp of the last update let
  through and the absence of new ``STATUS.CLAMP`` bits while held are not
  tested (*Verification*, Release 1.3).
- 39 loop-filter registers now lie more than 200 um from a complete spare
  cluster (297.1 um at most), since the three clusters next to them each gave
  a cell.
- The top's worst setup path crosses from one register tap of the trunk to
  another: ``kp[3]`` and the loop filter's steps sit under different taps, 99
  ps apart, which costs the 1.2 base about 0.3 ns against the earlier spare
  pattern. A fix belongs in the clock stage of a later base
  (``runs/setup_1.2.rst``).
- The clock stage alone, before the post-route trim, leaves the interface
  skew at 84 to 127 ps at the slow corner; the trim brings it to 73 to 77 ps
  (``runs/base_1.2.rst``).
- Sign-off's own mean clock arrival on ``clk`` (1.593 ns at slow) stands
  71 ps above our flat figure (1.522 ns), where in 1.0 and 1.1 it stood about
  44 ps below it. The cause is not traced. Both are below 1.70 ns.
- At the partition's clock pin the timing view gives an insertion delay 35 to
  40 ps above that of the partition's routed netlist, flat. The cause is not
  known. The trunk is balanced and judged flat.
- The trunk's wire rule keeps neighbours two tracks away on its own layers.
  Its remaining coupling comes mostly from wires that cross it on Metal3 and
  Metal5. Sign-off's ``routing`` check holds the trunk's nets to the default
  spacing, not to the rule's.
- Sign-off's ``equiv`` and ``rtl`` do not judge the unused spare cells, which
  have no partner; ``make top12-spare-cells`` and ``make top13-spare-cells``
  check them.
- The kit's stricter antenna deck finds no item on 1.2 or 1.3, but its worst
  metal ratio, 198.7, stands within 1.3 of the limit
  (``runs/antenna_strict.rst``).
- Mutants that survive the sign-off's draws are listed with the reason that no
  test can reach them (*Verification*, Mutants). Every configuration drew the
  same three survivors, none of them in the 1.3 logic.
- Each antenna's loop locks to its nearest lock point, and with a phase range of
  three samples two antennas can in principle lock a symbol apart. The test
  transmitter opens each run with corner points, because the decision-directed
  detector pulls in from less than a tenth of a sample on full 256-QAM.
- The top has 18,784 cells against its estimate of 12,500, mainly the sixteen
  multipliers of the decoupling matrix and the loop filters, and the spare
  cells.
- Two port-fed buses of the partition (west samples and scan) differ from flat
  timing in the views' favour, as in 1.0, and are listed in
  ``flow/jtr_path/view_exceptions.toml``.
- ``xi_valid``, ``phase_valid`` and ``cfg_we`` feed clock gate enables inside
  the partition rather than a register at the pin. Their paths are timed and
  pass flat.
- The hand-off has no abstract or timing view of ``jtr_top`` itself. The chip
  takes the merged GDS, both netlists and SPEFs and times the block flat, with
  the resolved SDC of each mode.
- Capture with ``test_mode`` high is not timed as a mode of its own.

Release 1.2
-----------

Release 1.2 is commit b701478, the top's base for the next tape-out. The top
was laid out again from its floorplan, with a clock trunk laid out by plan and
31 clusters of spare cells for metal-only changes.
``runs/top12_clock_trunk.png`` shows the clock trunk and its taps on the
floorplan (``make top12-trunk-picture``), and ``runs/top12_spare_clusters.png``
the routed top with its spare clusters.

Release 1.2 folds release 1.1's patches into the sources. In its tree,
``rtl/``, ``model/``, ``tb/`` and ``tests/cases`` hold the 1.1 function, with
the bench's two loose ends of 1.1 closed (the axi run lists 0x0A0 to 0x0AC, and
``tb/check_bench.sh`` covers the integral run). ``make top12-fold-compare``
shows, file by file, that the sources equal 1.1's patched copy with those bench
changes (``runs/fold_compare.rst``). The top is built by ``top12.mk`` into
``build/top12`` and signed off by ``signoff/jtr_top_12.toml`` under the same
locked limits, with a ``[frozen]`` table against 1.1's routed top. The run
record is ``runs/base_1.2.rst``.

Releases 1.0 and 1.1 are rebuilt from their own commits, since the sources of
1.2 hold the 1.1 function and the ECO's patches and stages are gone::

   git worktree add ../jtr-1.1 f253d90    # or 0586b0f for release 1.0
   cd ../jtr-1.1 && make signoff

In the 1.2 tree ``make rel11`` did the same for 1.1's layouts alone, from
``git archive``, into ``build/rel11`` (the start of the top's ``[frozen]``
table).

``make signoff SIGNOFF_FLAGS=--release`` from a fresh checkout of b701478, with
an empty build folder and an empty ``HOME``, gave SIGNOFF PASS at ``jtr_path``
(30 passed) and at ``jtr_top_12`` (33 passed), with nothing open, and every one
of our own checks passed, in 1,753 s. ``make handoff`` in the same checkout
passed, and ``make compare-manifests`` found every partition and constraint
file byte for byte that of 1.1, and so of 1.0. ``.ci/run`` passed in 339 s
from another fresh checkout (``runs/release_1.2.rst``). The commits after
b701478 added only the release's records. Nothing was open.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure comes from the release run of b701478. The clock figures are our
own, flat with SPEF, and at the slow corner they read 71 ps below sign-off's
own mean arrival on ``clk`` (1.521 against 1.592 ns).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Run
   * - Core clock, setup
     - 7.518 ns, 0.22 ns uncertainty
     - +0.177 ns partition, +0.519 ns top (an estimate, with the
       partition's timing views), +0.277 ns flat
     - sign-off ``slack`` of each level, ``make flat-timing``
   * - Hold, every corner
     - 0.05 ns uncertainty
     - +0.054 ns partition, +0.094 ns top (estimate, as above),
       +0.030 (in shift; +0.061 in func) ns flat
     - as above
   * - AXI clock
     - 15.036 ns, derived, edge-aligned
     - met, with the gate's waveform (high 3.759 ns)
     - sign-off ``slack`` of the top
   * - ``LOOP_INTEGRAL`` read, integrators to ``s_axi_rdata``
     - within the clocks above
     - +3.097 ns setup, +0.030 ns hold, flat
     - ``make flat-timing``
   * - Scan shift
     - 40 ns
     - +27.074 ns setup, +0.030 ns hold, flat; every chain shifts
     - ``make flat-timing``, ``make scan-sim``
   * - Port budgets
     - west 3.0 ns, east 3.8 ns, AXI 7.5 ns
     - met, from the mean clock arrival
     - sign-off ``sdc`` and ``slack`` of the top
   * - Skew at the partition interfaces
     - 150 ps; release 1.2 asks 100 ps
     - 73 to 77 ps slow, 42 to 44 ps fast (84 to 127 ps slow before
       the clock trim)
     - ``make clock-figures``, ``make flat-timing``
   * - Mean clock arrival at the top's registers
     - release 1.2: at most 1.70 ns at slow
     - 1.521 ns slow, 0.623 ns fast (1.961 ns in 1.0 and 2.002 ns
       in 1.1, measured the same way)
     - ``make clock-figures``
   * - Slew at the SRAM clock pins
     - at most 0.2 ns (plan)
     - 0.071 ns
     - ``make clock-figures``
   * - Coupling of the clock trunk, traced from ``clk``
     - release 1.2: less than 1.1's
     - 14.1% (0.340 of 2.410 pF) (17.3% in 1.0, 19.3% in 1.1)
     - ``make clock-coupling``
   * - Exchange route between partitions
     - 3.7 ns left by the partition budget
     - 1.675 ns (``u_path1`` to ``u_path3``)
     - ``make flat-timing``
   * - Top signals over a partition, trunk wires included
     - none (bus plan)
     - none
     - ``make bus-routes``
   * - Spare cells
     - about 2% of the top's cells, every top register within 200 um of a
       complete cluster, denser where a change is likeliest
     - 527 cells in 31 clusters, 2.31%, farthest register 183.6 um; 3.74,
       2.61 and 2.58 clusters within 200 um of the likely modules' registers
       against 2.22 for the rest
     - ``make top12-spare-cells``
   * - Pins, pin order, outline against release 1.1
     - unchanged
     - unchanged
     - sign-off ``frozen`` of ``jtr_top_12``
   * - Partition hand-off files against releases 1.0 and 1.1
     - byte for byte
     - byte for byte
     - ``make handoff compare-manifests``
   * - Die
     - 1.6:1, at most 4,426,000 um2
     - 2,661.12 x 1,663.20 um, 1.600:1, 4,425,975 um2
     - sign-off ``goals`` of the top, ``make check-targets``
   * - Partition utilization at the start of placement
     - 52%
     - 51.71%
     - ``make check-targets``
   * - Channels between partitions
     - at most 30 um
     - 20.16 um
     - ``make check-targets``
   * - Static IR drop, VDD
     - 2.0% partition, 1.0% top, 3% together
     - 0.047% partition, 0.065% top, 0.112% together
     - sign-off ``ir`` of each level, ``make check-targets``
   * - Static IR drop, VSS
     - as for VDD
     - 0.052% partition, 0.061% top, 0.113% together
     - as above
   * - Power
     - none given
     - 121.0 mW (each partition 24.79 mW of it)
     - sign-off ``power`` of the top
   * - West sample to east symbol, beyond the offsets
     - at most 25 cycles
     - 22 (oldest base), 20 (newest)
     - testbench run ``latency``
   * - Slicer decision to applied phase
     - at most 12 cycles
     - 10
     - testbench run ``latency``
   * - Throughput
     - 2 cycles a symbol
     - 2.0
     - testbench run ``workload``
   * - Size
     - about 84,000 cells
     - 86,820 (4 x 17,009 + 18,784)
     - sign-off ``levels`` of the top

Release 1.1
-----------

Release 1.1 is commit f253d90. It added the ``LOOP_INTEGRAL`` registers as a
functional ECO on the released routed top (``runs/eco1.rst``). Its release run
gave SIGNOFF PASS at ``jtr_path``, at ``jtr_top`` (the released top, rebuilt)
and at ``jtr_top_eco1`` (the ECO'd top), with nothing open and every own check
passed, in 2,592 s. ``make eco1-handoff`` passed with every partition and
constraint file byte for byte that of 1.0, and ``.ci/run`` passed in 386 s
(``runs/release_1.1.rst``).

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure comes from that release run. The top's figures are those of
``jtr_top_eco1``, and the make targets are those of commit f253d90.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Run
   * - Core clock, setup
     - 7.518 ns, 0.22 ns uncertainty
     - +0.177 ns partition, +0.373 ns top (an estimate, with the partition's
       timing views), +0.277 ns flat
     - sign-off ``slack`` of each level, ``make eco1-flat-timing``
   * - Hold, every corner
     - 0.05 ns uncertainty
     - +0.054 ns partition, +0.101 ns top (estimate, as above), +0.061 ns flat
     - as above
   * - AXI clock
     - 15.036 ns, derived, edge-aligned
     - met, with the gate's waveform (high 3.759 ns)
     - sign-off ``slack`` of the top
   * - ``LOOP_INTEGRAL`` read, integrators to ``s_axi_rdata``
     - within the clocks above
     - +2.215 ns setup, +0.113 ns hold, flat
     - ``make eco1-flat-timing``
   * - Scan shift
     - 40 ns
     - +27.079 ns setup, +0.061 ns hold, flat; every chain shifts
     - ``make eco1-flat-timing``, ``make eco1-scan-sim``
   * - Port budgets
     - west 3.0 ns, east 3.8 ns, AXI 7.5 ns
     - met, from the mean clock arrival
     - sign-off ``sdc`` and ``slack`` of the top
   * - Skew at the partition interfaces
     - 150 ps
     - 89 to 127 ps
     - ``make eco1-flat-timing``
   * - Exchange route between partitions
     - 3.7 ns left by the partition budget
     - 1.766 ns (``u_path0`` to ``u_path3``)
     - ``make eco1-flat-timing``
   * - Top signals over a partition
     - none (bus plan)
     - none
     - ``make eco1-bus-routes``
   * - Die
     - 1.6:1, at most 4,426,000 um2
     - 2,661.12 x 1,663.20 um, 1.600:1, 4,425,975 um2
     - sign-off ``goals`` of the top, ``make eco1-check-targets``
   * - Partition utilization at the start of placement
     - 52%
     - 51.71%
     - ``make eco1-check-targets``
   * - Channels between partitions
     - at most 30 um
     - 20.16 um
     - ``make eco1-check-targets``
   * - Static IR drop, VDD
     - 2.0% partition, 1.0% top, 3% together
     - 0.047% partition, 0.116% top, 0.163% together
     - sign-off ``ir`` of each level, ``make eco1-check-targets``
   * - Static IR drop, VSS
     - as for VDD
     - 0.052% partition, 0.098% top, 0.150% together
     - as above
   * - West sample to east symbol, beyond the offsets
     - at most 25 cycles
     - 22 (oldest base), 20 (newest)
     - testbench run ``latency``
   * - Slicer decision to applied phase
     - at most 12 cycles
     - 10
     - testbench run ``latency``
   * - Throughput
     - 2 cycles a symbol
     - 2.0
     - testbench run ``workload``
   * - Size
     - about 84,000 cells
     - 86,773 (4 x 17,009 + 18,737)
     - sign-off ``levels`` of the top
   * - ECO: cells added, diodes aside
     - 692 to 1,040, from the synthesis difference
     - 949
     - sign-off ``goals`` of ``jtr_top_eco1``
   * - ECO: cells removed
     - 398 to 672
     - 502
     - as above
   * - ECO: nets rerouted
     - at most 3,780
     - 2,990
     - as above
   * - ECO: released cells moved or resized, pins, outline, clock tree
     - none, but those listed
     - none
     - sign-off ``frozen`` of ``jtr_top_eco1``

Release 1.0
-----------

Release 1.0 is commit 0586b0f. The RTL is frozen at commit 34d8ed5
(*Plan*), with the die outline 2,661.12 x 1,663.20 um. Since the
first sign-off (commit 03512d1) the top keeps every signal off the partitions
by a TopMetal1 blockage and a wider spine, ``aclk`` is constrained with the
clock gate's own waveform, and the hand-off views are checked against the
routed partition and flat timing (``runs/closure.rst``,
*Design review*, Closure). ``runs/jtr_top_layout.png`` shows the
routed top of release 1.0, and ``runs/jtr_top_topmetal1.png`` its TopMetal1
alone, with no top signal over a partition.

The release run gave SIGNOFF PASS at ``jtr_path`` (30 passed) and at
``jtr_top`` (32 passed), with every own check passed. ``make handoff`` passed
and ``.ci/run`` passed in 372 s (``runs/release_1.0.rst``). The targets and
results of that run were those of 1.1 with these differences: top setup
+0.505 ns and hold +0.095 ns, skew 93 to 104 ps, exchange route 1.680 ns,
18,486 top cells (86,522 in all), no ``LOOP_INTEGRAL`` read path, and the
views against flat timing met, with two port-fed buses listed (38 ps, from the
port budgets' reference).
