Setup of release 1.2 at the slow corner
=======================================

When the spare clusters moved to the pattern that a trial placement guides
(commit 13cbd23), the top's setup slack at slow fell from +0.811 ns at sign-off
(+0.791 ns in the flow's own timing, build of 272f6e5) to +0.519 ns (+0.413 ns,
build of 9f43c8f). The spare pattern is the only change to the layout between
the two builds. The worst path now runs from the register file's proportional
gain into the step register of loop 0, with 28 logic cells and 175 ps of clock
skew against it, and every endpoint below +0.64 ns launches under one register
tap of the trunk and captures under another. The
slack is lost to clock skew between the taps, not to wire that the clusters
add.

We timed the routed 1.2 top of ``build/top12/jtr_top`` (current for ``make
top12`` at commit 7f224e4, the layout of 9f43c8f byte for byte) in the layout
tool's own session, as ``make path-record`` times the top: the final
database, the flow's SPEF at slow, the top's SDC with the partition's timing
views and propagated clocks. A scratch script of that session reported the
path with its clock expanded, the register taps' trees, the placement of the
loops' fan-in cones and of the spare cells, and the worst paths with ideal
clocks. The same two
registers were timed in the 1.0 release layout (commit 0586b0f) and in 1.1
rebuilt from f253d90 (``make rel11``). Those have other netlists, but the
pair's paths have 28 logic cells in all three.

Register taps
-------------

The clock stage moves every register to the nearest register tap, so the line
between ``registers0`` (at y 1,504 um) and ``registers1`` (at y 979 um) runs
at about y 1,241 um, beside the north channel. Loop 0 lies across it:
``u_regfile.kp[3]`` stands at (1,906.6, 1,062.2) under ``registers1``, as do
the rest of loop 0's proportional gain (``kp[0]`` to ``kp[11]``, all in the
fan-in of its step registers) and 30 of its 32 integrator bits, and the step
registers ``u_loop_filter.step[0]`` to
``step[15]`` stand at y 1,459 to 1,486 um under ``registers0``. From the session:

.. code-block:: text

   0.7174 ^ clk_trunk_top/X (sg13g2_buf_16)
   0.9227 ^ clk_trunk_top_middle/X (sg13g2_buf_16)
   1.0574 ^ clk_trunk_registers1/X (sg13g2_buf_8)
   1.6151 ^ clkbuf_leaf_6_clk_trunk_registers1_net/Y (sg13g2_inv_4)
   1.6154 ^ u_regfile.kp[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
   ...
   8.1670 ^ clk_trunk_top/X (sg13g2_buf_16)
   8.3478 ^ clk_trunk_top_north/X (sg13g2_buf_16)
   8.5022 ^ clk_trunk_registers0/X (sg13g2_buf_2)
   8.8895 ^ clkbuf_leaf_12_clk_trunk_registers0_net/Y (sg13g2_inv_8)
   8.8898 ^ u_loop_filter.step[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
   0.0683    8.7381   clock reconvergence pessimism
   0.4127   slack (MET)

Of the 175 ps, 99 ps is the two trees at their late arrival (``kp[3]`` at
1.615 ns, ``step[7]`` at 1.516 ns). ``registers1`` drives 546 registers
through five levels and ``registers0`` 107 through four. The clock stage gave
``registers0`` its smallest size, ``sg13g2_buf_2``, and its registers still
came 28 ps ahead of the latest tap on placement estimates. The trim then
judged each tap only by its registers that meet the partitions. It slowed ten
of ``registers0``'s fourteen leaves from ``inv_8`` or ``inv_16`` to ``inv_2``,
which brought those registers to about 1.58 ns, and left the four leaves whose
registers meet no partition as they were. ``step[0]``, ``step[3]`` and
``step[5]`` to ``step[9]`` hang on two of those and stay at 1.516 ns.

The other 76 ps is the 5% OCV on the two branches below their last common
stage. The region hubs branch at the top hub, so 0.90 ns of the launch clock and
0.80 ns of the capture clock are not shared, and the early capture comes 144 ps
before the late one, less 68 ps of reconvergence credit. In 1.0 the tree
builder's last common stage for this pair stood 1.31 ns down the tree, with
125 ps of credit. The trim cost this path 8 ps (163 ps of skew at
``9_route``).

.. list-table:: Register taps of the 1.2 top, slow corner (ns)
   :header-rows: 1

   * - Tap
     - Size
     - Registers
     - Levels below
     - Tap output, late
     - Registers, late mean (range)
     - Registers, earliest early
   * - ``registers0``
     - ``buf_2``
     - 107
     - 4
     - 1.088
     - 1.573 (1.515 to 1.633)
     - 1.371
   * - ``registers1``
     - ``buf_8``
     - 546
     - 5
     - 1.057
     - 1.608 (1.583 to 1.641)
     - 1.432
   * - ``registers2``
     - ``buf_4``
     - 389
     - 4
     - 1.117
     - 1.632 (1.612 to 1.694)
     - 1.458
   * - ``registers3``
     - ``buf_2``
     - 99
     - 3
     - 1.103
     - 1.592 (1.556 to 1.642)
     - 1.408

With ideal clocks the worst register-to-register path of the 1.2 top has
+0.592 ns and that of 1.0 +0.549 ns. The routed clock takes 180 ps off 1.2's
worst path and 84 ps off 1.0's. Of the 587 worst endpoints that the session
listed, the 20 below +0.64 ns all cross taps, and the 13 below +0.60 ns are
11 from ``registers1`` to ``registers0``, all launched by ``kp[3]``, and 2 from
``registers1`` to ``registers2``. The worst path inside one tap has
+0.640 ns (``u_decouple.ea[39]`` to ``u_loop_filter.step[36]``, both under
``registers1``).

Spare clusters
--------------

The clusters beside the loop do not lengthen the path. Its nets are 995 um
long in all, against 1,135 um for the same pair in 1.0, which has no spare
cells. Its cells pass clusters 09 and 04 at 4 to 20 um. The longest nets are
``kp[3]``'s output, 234 um north from the register file to the loop, and a
``nand3_1`` that drives 130 um (0.040 pF) with a 0.57 ns slew into an inverter
with eight loads. Those two stages take 827 ps.

.. list-table:: ``u_regfile.kp[3]`` to ``u_loop_filter.step[7]``, slow corner
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2, ``9_route``
     - 1.2
   * - Slack (ns)
     - +0.769
     - +0.589
     - +0.421
     - +0.413
   * - Launch clock, late (ns)
     - 2.027
     - 2.072
     - 1.614
     - 1.615
   * - Capture clock, early (ns)
     - 1.822
     - 1.860
     - 1.383
     - 1.372
   * - Reconvergence credit (ps)
     - 125
     - 128
     - 68
     - 68
   * - Skew (ps)
     - 80
     - 84
     - 163
     - 175
   * - Data path from the clock pin (ns)
     - 6.088
     - 6.264
     - 6.390
     - 6.385
   * - Logic, clock-to-output and 28 cells (ps)
     - 5,709
     - 5,883
     - 5,859
     - 5,854
   * - Repeaters and nets (ps)
     - 379
     - 381
     - 531
     - 531
   * - Routed length of the path's nets (um)
     - 1,135
     - 1,441
     - 995
     - 995

Loop 0's logic is more spread than in 1.0. The fan-in cone of ``step[0]`` to
``step[15]`` routes 39.4 mm in 1.2 against 31.9 mm in 1.0, and clusters 04 and
08 stand inside the box that holds the middle 80% of its cells in x and in y
(21 spare cells beside its 1,169), with 02 and 09 at its edges. Loops 1 and 3
also hold a cluster each (19 and 23) and are as compact as in 1.0, so the
clusters alone do not spread a loop. The spread of loop 0 costs its worst path
little: with ideal clocks it still has +0.59 to +0.63 ns.

.. list-table:: Fan-in cones of the step registers, by loop
   :header-rows: 1

   * - Loop
     - Cells, 1.0 / 1.2
     - Routed wire, 1.0 / 1.2 (mm)
     - Mean distance to the centroid, 1.0 / 1.2 (um)
     - Clusters inside the middle 80%
   * - 0
     - 1,117 / 1,169
     - 31.9 / 39.4
     - 78.8 / 93.6
     - 04, 08
   * - 1
     - 1,133 / 1,171
     - 38.2 / 35.9
     - 86.7 / 91.4
     - 19
   * - 2
     - 1,154 / 1,152
     - 31.4 / 32.4
     - 78.6 / 81.3
     - none
   * - 3
     - 1,117 / 1,135
     - 34.7 / 35.9
     - 81.2 / 82.0
     - 23

Fix
---

Nothing fails. Sign-off has +0.519 ns, and flat timing's worst path lies
inside the partition (+0.277 ns). The fix is to the clock stage and the trim,
and belongs in a later base that is laid out again from its floorplan:

- balance every register of a tap, not only those that meet the partitions,
  for instance by letting the trim size every leaf toward its tap's mean;
- give the small taps a slower stage than ``buf_2``, which leaves
  ``registers0`` early even on estimates;
- put a loop and the register file's gains for it on one tap, from the trial
  placement's regions, rather than by nearest tap.

Paths between regions still keep the OCV of the split at the top hub, about
75 ps. Release 1.3 changes no cell of 1.2, and its loop hold changes the loop
filters, so its spare gates join these paths with the present margin, 175 ps
of skew included.

Not checked
-----------

- The build of 272f6e5, with the earlier spare pattern, is not in this tree
  and was not built again. Where loop 0 and the gain registers stood there, and
  under which taps, was not seen, so the fall from +0.811 ns rests on this
  layout and on the history, with one change between the two builds. A build
  of 272f6e5 (``make top12`` at that commit), timed the same way, would
  confirm it.
- All figures are the flow's extraction. Sign-off's own timing of the path
  was not run again (it gives +0.519 ns for the top, where the flow gives
  +0.413 ns).
- Hold and the fast corner were not looked at.
- The scratch script of the session was not kept in the project.
