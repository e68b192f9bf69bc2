Release 1.2: the top's new base
===============================

Release 1.2 lays the top out again from its floorplan, with the 1.1 function
synthesized from the RTL, a clock trunk laid out by plan and clusters of spare
cells for metal-only changes. The top's ports, pin shapes and order, outline
and partition placements are those of 1.0 and 1.1, and the partition is not
laid out again.

Every figure of release 1.2 below comes from the build of commit 9f43c8f
(``make top12`` and the layout's own reports), unless another run is named.
On that build we have:

- the clock figures before and after the trim, flat with SPEF (``make
  clock-figures-record TOP_BUILD=build/top12/jtr_top`` with ``CLOCK_STAGE``
  set to ``9_route`` and ``final``);
- the trunk's coupling at the nominal corner (``make clock-coupling``, and
  ``scripts/clock_coupling.py`` with the trunk stage's list of nets);
- the spare-cell check (``make top12-spare-cells``);
- flat timing in both modes at slow and fast with the read path, and the
  routed buses, from the scripts of ``make flat-timing`` and ``make
  bus-routes`` run on the build's final netlist, SPEF and DEF;
- the whole sign-off, ``signoff run signoff/jtr_top_12.toml --record``.

Release 1.0 is the layout of the closing run (build of f950de1, repeated byte
for byte by the release run of 0586b0f, ``runs/closure.rst`` and
``runs/release_1.0.rst``). Release 1.1 is the ECO build of 2212d89, repeated by
the release run of f253d90 (``runs/eco1.rst``). Their clock figures were
measured the same way as 1.2's, by ``make clock-figures`` on the 1.0 and 1.1
builds at commit 188457b.

Clock trunk
-----------

The trunk is derived in the plan (*Plan*, Clocking). It runs from the ``clk``
pin down the spine's centre line to the middle channel, splits there to a
shared stage in the north and south channels and on to one inverting tap
beside each partition's clock pin, and holds the top's branch back through two
delay buffers, a hub at the spine's east side and a hub for each region of the
top. Its 44 stage cells are placed by query on the floorplan and fixed before
placement, its 39 nets carry the rule ``clock_trunk`` (twice the width and five
times the spacing) and are routed before the signals. The tree builder builds
only the trees below the register taps and behind the clock gates.

The trunk stage's log:

.. code-block:: text

   trunk: spine at x 1845.36, east trunk at x 2286.30, channels at y 1237.32 831.60 425.88
   trunk: register tap 0 at 2180.38 1504.47
   trunk: register tap 1 at 2179.73 978.77
   trunk: register tap 2 at 2179.73 684.43
   trunk: register tap 3 at 2180.38 158.73
   trunk: 44 stage cells, 39 nets with the rule clock_trunk

On placement estimates the top's branch with its strongest hub still came
171 ps late against the partitions, so the clock stage slowed the partition
branch at the shared stages. The stages that the clock stage and the trim
sized in this build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed
     - Clock stage
     - After the trim
   * - ``north``, ``south``
     - ``sg13g2_inv_16``
     - ``sg13g2_inv_4``
     - ``sg13g2_inv_4``
   * - ``path0`` to ``path3``
     - ``sg13g2_inv_16``
     - ``sg13g2_inv_16``
     - ``sg13g2_inv_16``
   * - ``delay0``, ``top``
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_16``
   * - ``registers0``, ``registers1``, ``registers2``, ``registers3``
     - ``sg13g2_buf_16``
     - ``buf_2``, ``buf_16``, ``buf_8``, ``buf_2``
     - ``buf_2``, ``buf_8``, ``buf_4``, ``buf_2``
   * - ``gates``, ``aclk``
     - ``sg13g2_buf_16``
     - ``buf_2``, ``buf_4``
     - ``buf_2``, ``buf_4``
   * - ``sram0`` to ``sram3``
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_4``
   * - ``sram0_delay4`` to ``sram3_delay4``
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_4``
     - ``buf_1``, ``buf_4``, ``buf_2``, ``buf_1``

The clock stage left the partitions' registers +0.001 to +0.002 ns from the
top registers that meet them (230 at the slow corner). On the routed layout
they stood +0.038 ns late against those registers, and the trim brought them
back to +0.003 ns. It sized 42 of 57 leaves, and two register taps and three
SRAM stages. From the clock stage's and the final stage's logs:

.. code-block:: text

   clock: top hub sg13g2_buf_16, partitions' registers -0.171 ns from those they meet
   clock: top hub sg13g2_buf_16, top registers' mean arrival 1.624 ns at the slow corner, 230 that meet the partitions 1.634 ns
   clock: u_path0 registers +0.001 ns from those they meet
   trim: partitions' registers at 1.542 ns, +0.038 ns from the top registers that meet them
   trim: clk_trunk_registers2 as sg13g2_buf_4, its 44 registers that meet the partitions +0.014 ns from the partitions' registers, -0.049 before
   trim: 42 of 57 leaves sized
   trim: partitions' registers +0.003 ns from those they meet

Clock figures
-------------

The mean arrival at the top's registers is measured over the 1,246 top
registers and the eight SRAM clock pins, with the 62 spare flops left out. The
partitions' figures read the partition's routed netlist and SPEF, flat.

.. list-table:: Top side, flat with SPEF, mode ``func`` (ns)
   :header-rows: 1

   * - Figure
     - 1.0, 9_route
     - 1.0
     - 1.1
     - 1.2, 9_route
     - 1.2
     - Target
   * - Top registers' mean arrival, slow
     - 1.947
     - 1.961
     - 2.002
     - 1.494
     - 1.521
     - at most 1.70
   * - Top registers' mean arrival, fast
     - 0.731
     - 0.735
     - 0.749
     - 0.614
     - 0.623
     -
   * - SRAM clock pins, worst slew, slow
     -
     - 0.135 to 0.136
     - 0.135 to 0.136
     - 0.070
     - 0.071
     - at most 0.2
   * - SRAM clock pins, worst slew, fast
     -
     - 0.053
     - 0.053
     - 0.029
     - 0.029
     -
   * - Partition clock pins, arrival, slow
     - 0.968 to 0.986
     - 0.948 to 0.971
     - 0.968 to 0.991
     - 0.570 to 0.574
     - 0.570 to 0.574
     - at most 0.68 (plan)
   * - Partition clock pins, arrival, fast
     - 0.349 to 0.353
     - 0.345 to 0.353
     - 0.353 to 0.361
     - 0.244 to 0.246
     - 0.244 to 0.246
     -

9_route is the routed layout ahead of the final stage, which in 1.2 holds the
trim. 1.0 has no trim, but the repairs of its final stage moved its clock as
well.
The 1.2 partitions' pins have a slew of 0.113 ns at slow and 0.056 to 0.057 ns
at fast. The partitions' registers come 0.971 ns (slow) and 0.393 ns (fast)
after their pin in the flat netlist.

.. list-table:: Per placement, slow: partition clock pin arrival, partition's registers from the top's mean, interface skew (ns)
   :header-rows: 1

   * - Placement
     - 1.0, 9_route
     - 1.0
     - 1.1
     - 1.2, 9_route
     - 1.2
   * - ``u_path0``
     - 0.971, +0.034, 0.121
     - 0.971, +0.020, 0.093
     - 0.991, -0.001, 0.093
     - 0.572, +0.049, 0.127
     - 0.573, +0.023, 0.076
   * - ``u_path1``
     - 0.968, +0.030, 0.143
     - 0.968, +0.016, 0.098
     - 0.988, -0.005, 0.089
     - 0.574, +0.051, 0.084
     - 0.574, +0.024, 0.077
   * - ``u_path2``
     - 0.986, +0.048, 0.133
     - 0.959, -0.012, 0.096
     - 0.979, -0.034, 0.119
     - 0.570, +0.047, 0.099
     - 0.571, +0.021, 0.074
   * - ``u_path3``
     - 0.978, +0.041, 0.162
     - 0.948, -0.023, 0.104
     - 0.968, -0.045, 0.127
     - 0.570, +0.046, 0.097
     - 0.570, +0.020, 0.073

.. list-table:: Per placement, fast, as above (ns)
   :header-rows: 1

   * - Placement
     - 1.0, 9_route
     - 1.0
     - 1.1
     - 1.2, 9_route
     - 1.2
   * - ``u_path0``
     - 0.353, +0.042, 0.081
     - 0.353, +0.038, 0.070
     - 0.361, +0.031, 0.063
     - 0.245, +0.025, 0.054
     - 0.245, +0.015, 0.043
   * - ``u_path1``
     - 0.349, +0.038, 0.087
     - 0.349, +0.034, 0.075
     - 0.357, +0.027, 0.069
     - 0.246, +0.025, 0.044
     - 0.246, +0.016, 0.044
   * - ``u_path2``
     - 0.353, +0.041, 0.078
     - 0.349, +0.028, 0.063
     - 0.357, +0.021, 0.057
     - 0.245, +0.024, 0.049
     - 0.245, +0.015, 0.043
   * - ``u_path3``
     - 0.351, +0.039, 0.093
     - 0.345, +0.024, 0.070
     - 0.353, +0.017, 0.064
     - 0.244, +0.023, 0.050
     - 0.244, +0.014, 0.042

After the trim every target holds: top mean 1.521 ns at slow against
1.70 ns, interface skew 73 to 77 ps at slow and 42 to 44 ps at fast against
100 ps, and 0.071 ns of slew at the SRAM clock pins. The plan alone did not
hold the skew at ``u_path0``: 127 ps at slow before the trim, with its worst
pair from ``u_detector.ted_err[5]`` to ``u_deskew.east_soft[2]``. The trim
moved the top's mean by 27 ps at slow and left the partitions where they were.
From ``clock_figures/final_slow.rpt``:

.. code-block:: text

   top registers: 1254, mean clock arrival 1.521 ns, earliest 1.310 ns, latest 1.613 ns, SRAM clock pins 8, spare flops left out 62
   partition u_path0: clock pin arrival 0.573 ns, slew 0.113 ns, registers 1299, mean clock arrival 1.544 ns, earliest 1.442 ns, latest 1.614 ns, +0.023 ns from the top's mean, inside 0.971 ns
   skew u_path0: 0.076 ns over 326 register pairs, boundary registers +0.035 ns from the top's mean, worst u_path0/u_regs.wdata_q[10]$_DFFE_PP_/CLK to u_regfile.cfg_wdata[10]$_DFFE_PP_/CLK

Sign-off's ``clocks`` check takes its own mean arrival over the top's port
registers (121 on ``clk`` in 1.2), from its own extraction. It stood about
44 ps below our figure in 1.0 and 1.1 and stands 71 ps above it in 1.2. The
two take different registers and extractions, and why the difference changed
sign was not traced. The 1.70 ns target is judged on our figure, and
sign-off's 1.592 ns meets it too.

.. list-table:: Sign-off mean clock arrival, mode ``func`` (ns)
   :header-rows: 1

   * - Clock, corner
     - 1.0
     - 1.1
     - 1.2
   * - ``clk``, slow
     - 1.916
     - 1.959
     - 1.592
   * - ``clk``, typical
     -
     - 1.198
     - 1.044
   * - ``clk``, fast
     -
     - 0.763
     - 0.736
   * - ``aclk``, slow
     -
     - 1.974
     - 1.410
   * - ``aclk``, fast
     -
     - 0.764
     - 0.669

The 1.0 figure is that of ``runs/closure.rst``. The other corners of 1.0 were
not kept: the sign-off report of the top in the build folder is that of an
earlier layout (commit 03512d1, 1.658 ns at slow).

Coupling of the trunk
---------------------

1.1's new wires came to the default spacing beside the tree builder's trunk.
Its new nets added 0.050 pF of coupling to the trunk and its rerouted nets
0.088 pF (the ECO's nets ``eco1_*``, ``rebuffer95xx`` to ``rebuffer98xx``,
``u_loop_filter.integral[*]`` and ``u_regfile.ack_rdata[*]``). The 1.2 rule
keeps two tracks free on either side of a trunk wire.

``make clock-coupling`` traces the clock from ``clk`` down to the nets that
drive registers, SRAMs, clock gates or partition pins, and sums ground and
coupling capacitance from the nominal SPEF. The listed trunk nets are the 39
that the trunk stage writes to ``reports/trunk_nets.txt``.

.. list-table:: Trunk coupling, nominal SPEF (coupling of total, pF)
   :header-rows: 1

   * - Build
     - Traced from ``clk``
     - Listed trunk nets
   * - 1.0
     - 0.4256 of 2.4565 (17.3%)
     -
   * - 1.1
     - 0.4937 of 2.5554 (19.3%)
     -
   * - 1.2, the same trunk without the rule (trial builds)
     - 22 to 23%
     - 39 to 41%
   * - 1.2, three times the spacing (build of 877e152)
     - 21.6%
     - 0.355 of 1.071 (33.2%)
   * - 1.2, five times the spacing (build of 144e059)
     - 13.9%
     - 0.164 of 0.976 (16.8%)
   * - 1.2
     - 0.3404 of 2.4103 (14.1%)
     - 0.1811 of 0.9739 (18.6%)

The trial builds without the rule were not committed. In the build of 877e152
the routed DEF against the nominal SPEF showed that every trunk wire carried
the rule, that partners beside a trunk wire on its own layer gave three
quarters of the listed nets' coupling (0.26 of 0.36 pF) and crossings on
Metal3 and Metal5 the rest, and that the router had filled the second track,
0.66 um from a Metal4 trunk wire. Five times the spacing keeps that track
free. What is left comes mostly from the long runs of the partition branch,
where wires cross the trunk:

.. code-block:: text

   net clk_trunk_root_net: total 0.1224 pF, coupling 0.0278 pF (22.7%), 32 partner nets, driver clk_trunk_root:Y sg13g2_inv_16
   net clk_trunk_center_net: total 0.1049 pF, coupling 0.0346 pF (33.0%), 26 partner nets, driver clk_trunk_center:Y sg13g2_inv_16
   net clk_trunk_north_net: total 0.0717 pF, coupling 0.0201 pF (28.0%), 15 partner nets, driver clk_trunk_north:Y sg13g2_inv_4
   net clk_trunk_south_net: total 0.0700 pF, coupling 0.0177 pF (25.3%), 24 partner nets, driver clk_trunk_south:Y sg13g2_inv_4
   net clk_trunk_top_net: total 0.2588 pF, coupling 0.0400 pF (15.4%), 35 partner nets, driver clk_trunk_top:X sg13g2_buf_16
   sum: total 0.9739 pF, coupling 0.1811 pF (18.6%)

The trunk's routed wire, read from the final DEF with a scratch script, is
5,362 um of Metal4, 2,293 um of Metal5 and 565 um of Metal1 to Metal3, with no
TopMetal1. No trunk wire lies over a partition (bus routes below).

``runs/top12_clock_trunk.png`` (``make top12-trunk-picture``) draws the trunk
and its taps on the floorplan. It was drawn from the build of f5c2c06, whose
stages stood at the same places and whose rule had three times the spacing.

Spare cells
-----------

31 clusters of 17 cells are placed and fixed after the trunk and before the
functional placement (``flow/top12/spares.tcl``). What each holds, how it is
tied and where the clusters stand is given in the integration notes
(*Integration*, Spare cells). From ``make top12-spare-cells``:

.. code-block:: text

   clusters: 31, complete 31
   spare cells: 527, top cells 22855 (fill, decap and antenna diodes aside), share 2.31%
   tie-offs: 0 spare inputs off their cluster's tie nets, 0 of them flop clock or scan pins, 0 spare outputs connected, 0 tie loads beyond the cluster, 0 tie nets over 8
   reach: 1246 top registers, 0 over 200 um, farthest u_axi_slave.req_wdata[19]$_DFFE_PP0P_ at 1775.76 1649.97, 183.6 um from a complete cluster
   spare-cells: PASS, 31 complete clusters, 2.31% of the top's cells, every top register within 200 um

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_sdfrbpq_1``
     - 62
   * - ``sg13g2_nand2_1``
     - 62
   * - ``sg13g2_nor2_1``
     - 62
   * - ``sg13g2_inv_1``
     - 62
   * - ``sg13g2_mux2_1``
     - 31
   * - ``sg13g2_xor2_1``
     - 31
   * - ``sg13g2_a21oi_1``
     - 31
   * - ``sg13g2_o21ai_1``
     - 31
   * - ``sg13g2_buf_2``
     - 31
   * - ``sg13g2_tielo``
     - 124
   * - Total
     - 527

Twenty clusters cover the top within reach and eleven stand where a change is
likeliest. The likely regions must each have more clusters within 200 um of
their registers, on average, than the rest of the top. Three patterns were
built, and only the third held:

.. list-table:: Mean clusters within 200 um of a register
   :header-rows: 1

   * - Pattern
     - Clusters
     - Register file and AXI slave
     - Loops and phase tracker
     - Deskew and framer
     - Rest
     - Likely regions denser
   * - Uniform rows (builds before 13cbd23)
     - 29 (493 cells)
     - 2.16
     - 1.72
     - 2.05
     - 2.35
     - no
   * - A strip along the spine with fill (trial builds)
     - 34 to 36 (2.52 to 2.60%)
     - 2.73
     - 2.68
     - 2.45
     - 2.80
     - no
   * - Guided by a trial placement (this build)
     - 31 (2.31%)
     - 3.74
     - 2.61
     - 2.58
     - 2.22
     - yes

In this build the regions hold 503, 315, 173 and 255 registers, and the
nearest cluster is 77.7, 84.8, 97.4 and 96.6 um away on average.
``runs/top12_spare_clusters.png`` (``make top12-spare-picture``, committed in
9f43c8f) shows the routed top with the clusters outlined and numbered and the
area within 200 um of a cluster shaded.

Size, timing, IR drop and power
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - Top cells, buffers and ties aside (sign-off ``size``)
     - 18,486
     - 18,737
     - 18,784
   * - Cells of both levels (sign-off ``levels``)
     -
     - 86,773
     - 86,820
   * - Cell area of the top (sign-off ``placement``)
     - 288,912 um2
     - 294,475 um2
     - 302,693 um2
   * - Setup, slow (sign-off)
     - +0.505 ns
     - +0.373 ns
     - +0.519 ns
   * - Hold, fast (sign-off)
     - +0.095 ns
     - +0.101 ns
     - +0.094 ns
   * - Setup / hold, flat, mode ``func``
     - +0.277 / +0.061 ns
     - +0.277 / +0.061 ns
     - +0.277 / +0.061 ns
   * - Static IR drop of the top, VDD / VSS
     - 0.116 / 0.098%
     - 0.116 / 0.098%
     - 0.065 / 0.061%
   * - Power, typical, workload
     - 120.4 mW
     - 120.6 mW
     - 121.0 mW
   * - Signal wire of the top (sign-off ``routing``)
     - 1,334,460 um
     - 1,483,539 um
     - 1,390,544 um

The 1.2 top has 47 cells more than 1.1 with buffers and ties aside, and the
spare check counts 22,855 top cells with fill, decap and antenna diodes aside,
527 of them spare. Its cell area is 8,217 um2 above 1.1's, and the spare cells
are part of it. Setup at slow is worst from ``u_regfile.kp[3]`` to
``u_loop_filter.step[6]``, and hold is worst in mode ``shift`` at fast
(+0.105 ns in mode ``func``). The IR drop is worst at the trunk's delay stages
in the middle channel (``clk_trunk_delay1`` on VDD, ``clk_trunk_top`` on VSS).
Clock power is 3.99 mW against 3.46 mW in 1.1, and sequential power 7.58 mW
against 7.76 mW. The macros' 104.8 mW did not change.

The flow's own timing after the final stage gave setup +0.413 ns at slow and
hold +0.103 ns at fast, with 0 router and antenna violations. Flat, the worst
setup and hold are inside the partition, as in 1.0 and 1.1.

Flat timing with SPEF passes in both modes at slow and fast. Worst slack at
each placement's ports, setup at slow and hold at fast, and the longest
exchange route:

.. code-block:: text

   placement mode     setup bus              hold bus            route
   u_path0   func     1.589 scan            0.130 west_samples   1.619
   u_path1   func     1.749 scan            0.132 west_samples   1.675
   u_path2   func     2.299 resets          0.134 west_samples   0.974
   u_path3   func     2.266 resets          0.136 west_samples   1.622

The longest exchange route is 1.675 ns (``u_path1/xo_iq`` to ``u_path3``)
against the 3.7 ns budget. The LOOP_INTEGRAL read:

.. code-block:: text

   segment                                              mode      setup     hold
   u_loop_filter.integral* to u_regfile.ack_rdata*      func      3.097    0.370
   u_loop_filter.integral* to u_regfile.ack_rdata*      shift    35.579    0.370
   u_regfile.ack_rdata* to u_axi_slave.s_axi_rdata*     func      5.013    0.301
   u_regfile.ack_rdata* to u_axi_slave.s_axi_rdata*     shift    37.495    0.301
   u_axi_slave.s_axi_rdata* to s_axi_rdata*             func      6.335    0.148
   u_axi_slave.s_axi_rdata* to s_axi_rdata*             shift    28.918    0.030

The read's first segment has 3.097 ns of setup slack, where 1.1 had 2.215 ns.
The routed buses have no top wire inside a partition (``bus-routes: PASS,
0 crossings``), and the clock's route to the partitions is 1,815 um at most
(``clk`` to ``u_path2``, four trunk stages, Metal4 1,486 um).

Sign-off
--------

``signoff run signoff/jtr_top_12.toml --record`` on the build of 9f43c8f,
check lines without their notes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  crossings    5 of 5 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  frozen       4 of 4 items passed, 173 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  power        3 of 3 items passed, 335 s
   PASS  placement    3 of 3 items passed, 336 s
   PASS  parasitics   3 of 3 items passed, 377 s
   PASS  electrical   19 of 19 items passed, 377 s
   PASS  slack        45 of 45 items passed, 378 s
   PASS  corners      12 of 12 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  lvs          11 of 11 items passed, 460 s
   PASS  bench        15 of 15 items passed, 460 s
   PASS  grid         7 of 7 items passed, 560 s
   PASS  routing      6 of 6 items passed, 631 s
   PASS  rtl          7 of 7 items passed, 779 s
   PASS  macros       11 of 11 items passed, 797 s
   PASS  clocks       13 of 13 items passed, 804 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  sdc          20 of 20 items passed, 804 s
   PASS  ir           2 of 2 items passed, 943 s
   PASS  gatesim      24 of 24 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1058 s
   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 173 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jtr_top_12: 32 passed; not applicable: rebuilt, record

Every check passed. ``[frozen]`` against 1.1's routed top keeps the ports,
pins, pin order and outline with 0 changes. The rest is new by design (6,347
cells added, 5,931 removed, 14,324 resized, 17,031 moved and 27,036 nets
rerouted against 1.1). ``equiv`` compares the layout with a fresh synthesis of
the 1.2 RTL and proved all 1,246 registers, with nothing left in its list of
unproved points. ``rtl`` compares it with the 1.2 RTL. The faults are the
top's five, planted in the released RTL from which the 1.2 copy is made again,
and the readback's two in the 1.2 register file, caught by the ``integral``
run. Coverage was 100% of lines and 231 of 232 branches, and the mutants 29
of 30 and 18 of 20, with the three survivors of 1.0 and 1.1.

The configuration lists nothing for the spare cells. ``structure``, ``equiv``,
``rtl``, ``lvs`` and ``gatesim`` passed with the 527 spare cells in the
layout.

Failed or not checked
---------------------

- The plan alone, before the trim, misses the 100 ps skew target: 127 ps at
  ``u_path0`` at slow in this build. The release rests on the post-route trim.
- The clock stage's estimates and the routed layout differ by 15 to 30 ps
  against the partitions in the earlier builds and by 37 ps in this one
  (+0.001 to +0.002 ns estimated, +0.038 ns routed). The cause is not traced.
- The partition's view gives an insertion delay 35 to 40 ps above that of its
  flat routed netlist at a 0.12 ns edge at its pin (builds of 877e152 and
  829cd8e). The cause is not known. The clock stage and the trim balance on the
  view, and the targets are measured flat.
- The rule keeps neighbours off a trunk wire on its own layer only. In the
  build of 877e152 wires on Metal3 and Metal5 that cross the trunk gave about
  0.10 pF, which would be over half of the 0.181 pF that the listed nets couple
  in this build. The rule does not address them, and the split by layer was not
  measured again on this build.
- Setup at slow fell from +0.79 ns (flow estimate, build of 272f6e5) to
  +0.41 ns when the spare clusters moved to the guided pattern, and at
  sign-off from +0.811 ns to +0.519 ns.
- The cause of that fall is traced in *Setup of release 1.2 at the slow corner*.
- Sign-off's ``rtl`` rests 289 of 5,811 compare points on its random runs, as
  its note says. Our own ``make top12-equivalence`` proves the routed top equal
  to the 1.2 RTL register by register (1,246 register pairs, 161 outputs and
  1,900 partition pins, equivalent in 15 s on this build), so those points are
  proved there. Neither that proof nor sign-off's ``equiv`` and ``rtl`` judge
  the spare cells: the 62 spare flops have no partner and the spare gates'
  outputs are open. ``make top12-spare-cells`` checks their mix, tie-offs,
  share and reach.
- The stricter antenna deck of ``signoff help closing`` was not run, as for
  1.0 and 1.1.
- Earlier sign-off runs of the 1.2 layout failed twice. Sign-off's netlist
  reader refused a cell and a net of one name (``clk_trunk_aclk``), and
  ``rtl``, ``structure``, ``crossings``, ``equiv`` and ``frozen`` stopped on
  it, so trunk nets now take their stage's name with ``_net``. Later
  ``electrical`` failed ``port_buffers`` on ``aclk_en``, which met the AXI
  clock gate and a hold cell with no input buffer (build of d8cf7b5,
  ``--only slack,clocks,electrical,constrained``), so the trunk stage now
  buffers it.
- The rule's spacing was not checked on this build. Sign-off's ``routing``
  held the trunk's nets to the LEF's spacing, not to the rule's, as its note
  says, and the separation check of the plan's first reading (routed DEF of
  66beb93, three times the spacing) was not repeated.
- This record covers the build of 9f43c8f. The release run of commit b701478
  (``runs/release_1.2.rst``) rebuilt the same top byte for byte, signed both
  levels off with ``--release``, and its hand-off's manifest shows every
  partition file the same as in 1.0 and 1.1.
