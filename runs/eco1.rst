ECO 1: loop integrator readback
===============================

The modem's software reads each antenna's loop integrator, the loop's estimate
of the sampling-clock frequency offset, to monitor lock and report the clock
offset. Release 1.0 had gone to chip integration, so the four read-only
registers ``LOOP_INTEGRAL[a]`` at 0x0A0 + 4a were added as a functional ECO on
the released routed top. The partition did not change. A read taken at
``aclk`` edge A returns the integrator as held between edges A and A + 1
(*Interface and behaviour*, Registers and the collision list).

The released RTL, model, bench, constraints and flow scripts are as they were,
and ``make`` still rebuilds the 1.0 layouts: the routed top's netlist
(SHA-256 ``ff52aa72...``), SPEF and DEF of this build equal those of
``runs/handoff_manifest.txt``. The RTL, model, case and bench changes are
``eco/1_rtl.patch`` to ``eco/3_bench.patch``, which ``make eco1-src`` applies
with no fuzz to a copy in ``build/eco1/src``.

Every figure below comes from the build of commit 2212d89, unless another run
is named: ``make eco1``, the whole sign-off ``signoff run
signoff/jtr_top_eco1.toml --record`` and our own checks of the ECO build. The
release run of commit f253d90 (``runs/release_1.1.rst``) built the same ECO
layout, byte for byte in DEF and netlist, and repeated every figure.

Synthesis difference
--------------------

The patched RTL was synthesized with the released script and constraints.
``scripts/eco_cones.py`` takes the fan-in cones of the registers and ports
whose function changes from that netlist: the register file's read data
(``u_regfile.ack_rdata``, 32 bits, 8 of them new), the AXI read data bits 31:24
(new) and the ports ``s_axi_rdata[31:24]``, which were constant.

.. code-block:: text

   endpoints: 48 (16 added, 32 changed, 0 same)
   patched cones: 751 gates, 16 added registers, 624 leaves
   released cones: 576 gates, 498 read by nothing else, 0 tied ports
   spliced netlist: 751 gates and 16 registers added, 490 gates swept

The targets of ``signoff/jtr_top_eco1.toml`` were derived from these figures
before the layout run that this record reports, by the rules written beside
them: 769 cells to copy (the cones, the registers and two clock leaves), 498
released gates that nothing else reads, and 1,889 nets that are routed afresh.
The ECO stage had been run while it was written, and those trial layouts gave
figures within a few cells of the ones below, so the bounds are not blind.

The synthesis of the patched RTL also built the unchanged logic anew: the
cones of 244 registers of ``u_decouple``, 193 of ``u_loop_filter`` and 122 of
``u_phase_tracker`` differ in structure from the released netlist's, and it
inferred six clock gates for ``cfg_addr`` and ``cfg_wdata`` that the released
synthesis did not. Only the cones of the changed endpoints are copied.

The ECO stage
-------------

``flow/eco1/functional.tcl`` works on ``build/jtr_top/final.odb``, the
released routed top:

- the patched cones' gates are created under the prefix ``eco1_``, and each
  leaf (register output, port or macro pin) is found by name in the layout;
- each changed register's data input, and the input of each port buffer of
  ``s_axi_rdata[31:24]``, moves to its patched cone;
- gates left driving nothing are swept back to the registers, ports and macros
  that stay, with their antenna diodes (502 cells: gates, the layout's buffers
  and hold cells in the released cones, and diodes);
- the 16 added registers are scan flops. Each group of eight gets a copy of
  its sibling's clock leaf (``eco1_clkbuf_leaf_37_clk``,
  ``eco1_clkbuf_leaf_1__00613_``) on the same branch, and joins chain 0 after
  the nearest released flop whose output feeds the next scan input directly
  (after ``u_decouple.ted[1][2]`` and ``u_regfile.cfg_wdata[14]``). Their
  reset, tie and scan enable pins share the nets of released registers with
  room under the fanout limit of eight;
- a diode stands beside each new gate input that a partition drives (96), as
  in the released top;
- fill is removed, the new cells are placed by the placer, timing-driven and
  incremental, with every released cell locked, and legalized. New cells moved
  up to 120.5 um in legalization, 134 of them more than 10 um;
- every net whose pins changed is routed afresh (1,563), by incremental global
  routing and detailed routing, and fill is laid again.

``flow/eco1/repair.tcl`` then extracts the layout and repairs the new cones,
which come from synthesis unsized for their wires, with every released cell
held: slew and load, setup with 0.2 ns in hand and hold where it fails. Repair
moved one released cell, which was put back. It touched 246 nets, which were
routed again. ``flow/eco1/final.tcl`` writes the final layout, netlist and
parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
   * - Released top (final stage)
     - +0.465 ns
     - +0.095 ns
   * - After the functional stage
     - -1.030 ns, ``req_addr`` to ``ack_rdata`` through the new decode
     - +0.101 ns
   * - After repair
     - +0.348 ns
     - +0.101 ns

No hold repair was needed. The top's chain segments are 170, 154, 153, 154,
154, 154, 153 and 154 flops long (154 for segment 0 in 1.0), and the chains at
the scan ports, with the partitions' chains, 819, 802, 802, 802, 803, 802, 802
and 802 flops.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Cells added, diodes aside
     - 949 (823 in the functional stage, 126 buffers and inverters in repair)
     - 692 to 1,040
   * - Cells removed
     - 502
     - 398 to 672
   * - Released cells resized or moved
     - 0, 0
     - 0 (``[frozen]`` placement)
   * - Nets rerouted (sign-off)
     - 2,990
     - at most 3,780
   * - Cells of the top, buffers and ties aside
     - 18,737 (18,486 in 1.0); 86,773 in all
     - about 12,500 (estimate), about 84,000 in all

Signal wire by layer, from ``scripts/def_wires.py`` on the two routed DEFs
(um). 2,491 nets were routed differently or are new, and 502 were removed.

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.0
     - ECO
     - Those nets in 1.0
     - Those nets in the ECO
   * - Metal1
     - 40,991
     - 41,163
     - 5,194
     - 5,367
   * - Metal2
     - 338,441
     - 358,540
     - 82,876
     - 102,975
   * - Metal3
     - 441,883
     - 457,088
     - 93,113
     - 108,317
   * - Metal4
     - 376,833
     - 426,386
     - 151,592
     - 201,145
   * - Metal5
     - 107,446
     - 167,796
     - 32,505
     - 92,854
   * - TopMetal1
     - 28,674
     - 32,372
     - 3,780
     - 7,477
   * - Total
     - 1,334,269
     - 1,483,345
     - 369,060
     - 518,135

The new cones read registers all over the top and the partitions' read data,
so their wires are long: 149 mm of wire was added for 949 cells. No top wire
lies over a partition (``make eco1-bus-routes``: 0 crossings).

.. image:: eco1_changed_region.png
   :width: 400
   :alt: The changed region of the top, new cells in red

The picture frames the new cells (red) with the released cells (grey) and the
macros (blue): the spine east of the partitions and the rows between the two
pairs of delay-line SRAMs. It is drawn by ``scripts/eco_picture.py`` with the
arguments of ``make eco1``, from the ECO's layout that ``make rel11`` rebuilds,
and has a legend and a scale bar below.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Setup, sign-off, slow
     - +0.505 ns
     - +0.373 ns (``u_decouple.second`` to ``pair[0][0][19]``)
   * - Hold, sign-off, fast
     - +0.095 ns
     - +0.101 ns
   * - Setup, flat, slow
     - +0.277 ns
     - +0.277 ns
   * - Hold, flat, fast
     - +0.061 ns
     - +0.061 ns
   * - Interface skew, flat, slow
     - 93 to 104 ps
     - 89 to 127 ps
   * - Mean clock arrival at the port registers, slow
     - 1.916 ns
     - 1.959 ns
   * - Static IR drop of the top, VDD and VSS
     - 0.116%, 0.098%
     - 0.116%, 0.098%
   * - Power, workload
     - 120.4 mW
     - 120.6 mW

The top's registers see the clock 33 to 45 ps later at the slow corner. The
trunk's wires did not move, but the new wires beside them add coupling
capacitance: the net behind ``clkbuf_1_0_0_clk`` went from 0.0892 to
0.0967 pF and the one behind ``clkbuf_3_0_0_clk`` from 0.2329 to 0.2418 pF.
The partitions' own clocks keep their arrival, so the skew at ``u_path2`` and
``u_path3`` grew by 23 ps, to 119 and 127 ps against the plan's 150 ps.

The new read path, from flat timing of the ECO build (``make
eco1-flat-timing``):

.. code-block:: text

   segment                                              mode      setup     hold
   u_loop_filter.integral* to u_regfile.ack_rdata*      func      2.215    0.476
   u_loop_filter.integral* to u_regfile.ack_rdata*      shift    34.698    0.476
   u_regfile.ack_rdata* to u_axi_slave.s_axi_rdata*     func      5.360    0.242
   u_regfile.ack_rdata* to u_axi_slave.s_axi_rdata*     shift    37.842    0.242
   u_axi_slave.s_axi_rdata* to s_axi_rdata*             func      6.454    0.178
   u_axi_slave.s_axi_rdata* to s_axi_rdata*             shift    28.760    0.113

Sign-off
--------

``signoff run signoff/jtr_top_eco1.toml --out build/signoff/jtr_top_eco1 -j 8
--record``, check lines without their notes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  bench        15 of 15 items passed, 55 s
   PASS  crossings    5 of 5 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  frozen       7 of 7 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        45 of 45 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  corners      12 of 12 items passed, 146 s
   PASS  macros       11 of 11 items passed, 218 s
   PASS  clocks       13 of 13 items passed, 270 s
   PASS  constrained  19 of 19 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  power        3 of 3 items passed, 281 s
   PASS  sdc          20 of 20 items passed, 282 s
   PASS  gatesim      24 of 24 items passed, 319 s
   PASS  routing      6 of 6 items passed, 331 s
   PASS  ir           2 of 2 items passed, 350 s
   PASS  rtl          7 of 7 items passed, 415 s
   PASS  lvs          11 of 11 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 498 s
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       7 of 7 items passed, 120 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jtr_top_eco1: 32 passed; not applicable: rebuilt, record

``[frozen]`` keeps ports, pins, pin order, outline, placement and the clock
tree of ``build/jtr_top/final.def``, with the 502 removed cells and the 16
added flops and 2 clock leaves under ``except``. The list is written by
``make eco1-frozen`` from the ECO stage's record, and ``make eco1`` fails when
the committed list differs from the build's. The faults are the released
top's five, planted in the released RTL from which the patched copy is made
again, and two of the ECO's own in the patched register file (integrator
swapped between antennas 1 and 2, integrator one update stale), caught by the
``integral`` run. Coverage was 100% of lines and 231 of 232 branches, and the
mutants 29 of 30 and 18 of 20, with the three survivors of the released top
(*Verification*, Mutants).

Our own checks of the ECO build passed: flat timing of both levels with SPEF,
both modes, slow and fast, with the per-placement boundary table and the read
path (``make eco1-flat-timing``); the scan shift through every chain
(``make eco1-scan-sim``, the lengths above); the four-state reset check and
all twelve runs in the four-state simulator on the patched RTL (``make
eco1-xcheck``, ``make eco1-sim``); the targets that sign-off does not measure
(``make eco1-check-targets``); and the routed buses (``make
eco1-bus-routes``). ``make eco1-handoff`` wrote the 1.1 hand-off, whose
manifest shows every partition and constraint file byte for byte that of 1.0
(``runs/handoff_manifest_1.1.txt``).

Failed or not checked
---------------------

Equivalence against a full synthesis of the patched RTL did not decide. Its
multipliers of ``u_decouple`` are built anew, and 64 registers of
``u_decouple.pair[0][*]`` stayed undecided in sign-off's ``equiv`` after
698 s, again with ``patience = 4`` after 2,442 s, and in ABC's ``dprove`` on
the remaining miter after 600 s. The configuration's ``files.synth`` is
therefore the ECO netlist, ``build/eco1/synth/jtr_top_eco.v``: the released
netlist with the patched cones spliced in and the 490 dead gates swept, the
same edit as the layout's, against which ``equiv`` proves all 1,246
registers. ``rtl`` compares the layout with the patched RTL: 961 of 1,250
registers proved, the rest in 64 random runs of 20,000 cycles with no
difference. Our own equivalence check, guided by the stages of the patched
RTL's synthesis, proves the whole routed top equal to the patched RTL with
``scan_en`` held at 0 (``make eco1-equivalence``: ``Verdict: EQUIVALENT (exit
0)`` in 1,261 s), so the full proof stands outside sign-off.

Not run on the ECO build: the path record and the comparison of the
partition's views with flat timing, which concern the unchanged partition,
and the stricter antenna deck of ``signoff help closing``, as for release 1.0.
