Closure of the top and the hand-off
===================================

The layouts signed off at commit 03512d1 left three things that a chip team
would question: top nets over ``u_path1``, an ``aclk`` that the SDC drew as a
50% clock, and a closed state recorded only by its worst path. We fixed the
first two at their cause and recorded the closed layout path by path. The RTL
and the partition's layout did not change (the partition's DEF, netlist, SPEF
and views are identical). The figures below come from the top rebuilt at
commit f950de1, its whole sign-off with ``--record`` and ``make flat-timing``,
``make bus-routes`` and ``make path-record`` on that build. The release run of
commit 0586b0f rebuilt the same layouts from a fresh checkout, byte for byte in
DEF and netlist, and gave the same figures (``runs/release_1.0.rst``).

Top nets over the partitions
----------------------------

The partition's abstract leaves TopMetal1 open between its supply straps, and
the router used it: 22 top nets, one of them a clock branch
(``clknet_2_0__f_clk``), ran over the east end of ``u_path1`` and one each over
``u_path0`` and ``u_path2``, from one channel to the next. They were the
north-south nets between the AXI and register file in the north and the matrix
and loops in the middle, for which the spine beside the delay-line SRAMs had
too few tracks.

A TopMetal1 routing blockage over each partition, clear of its straps, alone
made global routing overflow (81 gcell edges 83 tracks over, all vertical, in
the spine beside the SRAM pair of ``u_path0`` and ``u_path1`` and beside the
middle logic). The SRAMs stood 60 um from the east edge to leave room for the
east output registers. Moving them to 20.16 um from the edge widened the spine
from 139.20 to 179.04 um, and the placer put 98 of the 112 east registers along
the SRAMs' pin edges and the rest in the 20.16 um gap. The run routed
globally without overflow (3 gcell edges over their adjusted capacity) and
detailed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - 03512d1
     - f950de1
   * - Top nets with wire over a partition
     - 22 (TopMetal1)
     - 0
   * - Top signal wire, all layers
     - 1,378,907 um
     - 1,334,460 um
   * - Top signal wire on TopMetal1
     - 40,806 um
     - 28,674 um
   * - Top setup, slow (sign-off)
     - +0.603 ns
     - +0.505 ns
   * - Top hold, fast (sign-off)
     - +0.059 ns
     - +0.095 ns
   * - Flat setup / hold, func
     - +0.277 / +0.061 ns
     - +0.277 / +0.061 ns
   * - Interface skew, slow (limit 150 ps)
     - 78 to 87 ps
     - 93 to 104 ps
   * - Clock arrival at the top's registers, slow
     - 1.658 ns
     - 1.916 ns
   * - Top IR drop, VDD / VSS (limit 1.0%)
     - 0.074 / 0.045%
     - 0.116 / 0.098%
   * - Power, typical, workload
     - 120.0 mW
     - 120.4 mW

.. list-table:: Top signal wire by layer, sign-off ``routing`` of the top (um)
   :header-rows: 1

   * - Layer
     - 03512d1
     - f950de1
   * - Metal1
     - 47,681
     - 40,999
   * - Metal2
     - 323,859
     - 338,561
   * - Metal3
     - 457,925
     - 441,945
   * - Metal4
     - 342,312
     - 376,834
   * - Metal5
     - 166,325
     - 107,446
   * - TopMetal1
     - 40,806
     - 28,674
   * - TopMetal2
     - 0
     - 0

The interface skew check now traces each port's fan-in and fan-out through the
hierarchy, which adds 107 to 109 register pairs a placement, mostly on the
exchange. Traced as before, the closed layout reads 87 to 104 ps.

``make bus-routes`` now fails on any top wire inside a partition that
``flow/jtr_top/crossings.allow`` does not list (the file is empty), and
``runs/jtr_top_topmetal1.png`` shows the top's TopMetal1 alone. The top's
supply grid still crosses the partitions on TopMetal2, and one TopMetal1
supply strap of the top lies along each partition's east edge, as the power
plan lays them. The clock arrives 0.26 ns later at the top's registers than
before, because the tree builder sized the first four trunk stages smaller in
the new floorplan (``sg13g2_inv_4``, ``sg13g2_inv_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_8`` where it had taken ``sg13g2_inv_16``, ``sg13g2_inv_16``,
``sg13g2_buf_16`` and ``sg13g2_buf_16``), and the trunk reaches its third stage
0.28 ns later (a timing session on both builds at the slow corner, clock path
of ``u_regfile`` registers). The port budgets count from the mean arrival, so it
costs no slack, but the chip sees the longer insertion delay.

The AXI clock
-------------

The gate passes ``clk``'s high phase in every second cycle, so ``aclk`` rises
at ``clk`` edges 1 and 5 and falls at edge 2. The SDC now states it so
(``-edges {1 2 5}``), high for 3.759 ns of 15.036 ns. Every register on
``aclk`` is a rising-edge flop (the netlist has no other kind), so setup and
hold did not move. The top's timing checks and flat timing pass in both modes
at every corner with it.

Closed state, placement by placement
------------------------------------

``make flat-timing`` writes, for each placement, the worst slack of the paths
through its ports by bus, and the top's route delay of its longest exchange
path, and fails on a negative slack or a route over the 3.7 ns that the
partition budget leaves to the top. One partition budget holds in all four
placements. The worst boundary setup slack is on the resets (recovery, 1.460 ns)
and the worst hold slack on the west samples (0.123 ns).

.. list-table:: Worst flat slack at each placement's ports, mode func, setup at slow / hold at fast (ns)
   :header-rows: 1

   * - Bus
     - ``u_path0``
     - ``u_path1``
     - ``u_path2``
     - ``u_path3``
   * - West samples
     - 2.260 / 0.136
     - 2.279 / 0.123
     - 2.210 / 0.147
     - 2.200 / 0.131
   * - Exchange in
     - 2.948 / 0.600
     - 2.627 / 0.609
     - 2.571 / 0.756
     - 2.538 / 0.539
   * - Exchange out
     - 2.538 / 0.600
     - 2.723 / 0.609
     - 2.948 / 0.539
     - 3.048 / 0.643
   * - Stream
     - 3.127 / 0.202
     - 4.938 / 0.203
     - 5.136 / 0.216
     - 4.960 / 0.206
   * - Timing error
     - 4.927 / 0.330
     - 4.813 / 0.304
     - 4.065 / 0.282
     - 4.399 / 0.284
   * - Phase update
     - 4.333 / 0.308
     - 4.339 / 0.355
     - 4.327 / 0.322
     - 5.117 / 0.320
   * - Configuration write
     - 4.551 / 0.300
     - 3.290 / 0.393
     - 3.248 / 0.373
     - 3.210 / 0.616
   * - Configuration read
     - 2.971 / 0.360
     - 2.988 / 0.462
     - 2.501 / 0.661
     - 2.382 / 0.820
   * - Resets
     - 1.460 / 0.541
     - 3.076 / 0.874
     - 1.629 / 0.908
     - 1.759 / 0.930
   * - Scan
     - 1.668 / 0.308
     - 1.628 / 0.363
     - 2.316 / 0.327
     - 2.441 / 0.311
   * - Longest exchange route (budget 3.7)
     - 1.680
     - 1.668
     - 1.619
     - 1.477

The longest exchange route is ``u_path0`` to ``u_path3`` (``xo_iq[17]``), 1.680 ns
at the slow corner. The five worst paths of each level and of flat timing, the
limit of each, and the hold into every SRAM are in ``runs/closed_paths.rst``
(``make path-record``). In short:

- Setup: the partition alone is limited by its input budget (5.5 ns) plus about
  1 ns of hold delay cells on ``cfg_wdata`` and ``xi_iq`` (+0.171 ns). The top
  with views and flat timing are limited by logic, the decoupling matrix at the
  top (+0.465 ns in the flow's extraction, 29 logic cells and 8 repeaters from
  ``u_decouple.second``) and the equalizer's multiply-add in
  every placement flat (+0.277 ns, 29 logic cells and 6 repeaters).
- Hold: the history SRAM's address (+0.061 ns fast, ``B_ADDR[3]``) is limited
  by the SRAM's hold time, and the west samples and SRAM data inputs by hold
  fixing.
- Hold into the SRAMs at the fast corner is at least +0.061 ns (history) and
  +0.105 ns (delay lines). The highest hold time of any SRAM pin is 1.009 ns
  at the slow corner and 0.383 ns at the fast corner, so the plan's 1.1 ns
  budget holds with 0.09 ns to spare at the slow corner.

A clock 10% faster
------------------

At 6.835 ns flat setup is -0.406 ns over 280 endpoints, and hold is unchanged.
Every failing path is limited by logic: the equalizer's complex multiply-add
in all four placements (232 endpoints, worst -0.406 ns), then the decoupling
matrix (24 endpoints, -0.218 ns) and the Farrow filter (24 endpoints,
-0.098 ns). No bus between the levels fails, since the worst boundary setup
slack is 1.46 ns. We would try, in this order:

- Split the equalizer's multiply and its sum over two register stages. The
  latency budget has 3 cycles of reserve (22 of 25), so one more cycle fits.
- Map the multipliers for delay rather than area in synthesis, and let repair
  upsize on those paths. The partition has room for it (51.7% utilization at
  the start of placement).
- One more stage in the decoupling matrix would cost a cycle of the
  decision-to-phase budget, which has 2 in reserve (10 of 12). The Farrow
  filter's misses are small enough for repair alone.

Not run here
------------

The path record and the view check use the flow's own extraction, not
sign-off's, so their slacks can differ from sign-off's by some tens of ps
(top hold +0.087 ns in the record against +0.095 ns in sign-off). Capture with
``test_mode`` high is not timed as a mode of its own.
