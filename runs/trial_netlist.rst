Trial netlist and placement
===========================

The first synthesis of the whole RTL (commit 67a7406, ``TAPS`` = 2) and the first
placement on the designed floorplans (commit 92a8d8f).

Size and TAPS
-------------

Cell counts leave out buffers and ties. The partition was synthesized on its own
at each ``TAPS`` with the same script and constraints.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Partition cells
     - Registers
     - Block total (four partitions and the top)
   * - 1
     - 13,301
     - 1,048
     - 71,600
   * - 2
     - 18,841
     - 1,276
     - 93,800
   * - 3
     - 24,922
     - 1,504
     - 118,100

``TAPS`` = 2 is nearest to both 18,000 cells a partition and 84,000 in all, so it
stays. With clock gating inferred, the flow's synthesis of the partition gives
17,126 cells and the top 18,551 (86,055 for the block), and sign-off counts 17,009
for the partition. The top is larger than its estimate of 12,500 because the
loop filters use eight multipliers and the decoupling matrix eight more.

Floorplan
---------

At the start of placement, with scan flops in, the partition's cells take
239,876 um2 and its SRAM 96,267 um2. A core of 1,719.84 x 378.00 um (100 rows)
gives 51.7%. The die follows from the partition column, 30.24 um margins,
20.16 um channels and a 905 um top column: 2,661.12 x 1,663.20 um, 1.600:1.

Timing after placement
----------------------

Ideal clocks, estimated wires, 5% OCV, 0.22 ns setup uncertainty, scan flops in.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup path
     - Slack
   * - jtr_path
     - ``u_farrow.point[2][1]`` to ``u_farrow.stage1_h2[15]``
     - +0.30
   * - jtr_top
     - ``u_regfile.kp[2]`` to ``u_loop_filter.step[9]``
     - +0.06

Hold before the tree was -0.64 ns into the history SRAM's data pins and -0.32 ns
into the delay lines' address pins. Both are left to hold repair after the tree,
and the floorplan keeps half-density strips beside the SRAM pin edges for the
delay cells.
