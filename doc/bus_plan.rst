Bus plan
========

Every bus between the partitions and the top is listed below with its route,
layers, stations and cycles. The partitions stand in a column on the west, and
the top's spine runs north to south along their east edges. Partition pins other
than the west samples sit on the east edge on Metal3 and Metal5, and the spine
runs on Metal4, so every bus leaves its partition eastwards, turns into the
spine, and enters its destination from the spine. No top signal crosses a
partition, so there are no feedthroughs. This is the first version, from the
floorplan. Routed layers and measured delays replace the estimates once the
levels are routed.

.. list-table::
   :header-rows: 1

   * - Bus
     - From, to
     - Bits
     - Layers
     - Stations
     - Cycles
   * - ``ant*_iq``
     - west pins to ``u_path k``
     - 24 each
     - Metal3 and Metal5, about 30 um
     - none
     - captured by the partition input register
   * - ``ant*_valid``
     - each west valid pin to all four paths
     - 4, fanout 4
     - Metal2 and Metal4 in the 30 um west margin
     - none
     - captured by the partition input register
   * - ``xo`` to ``xi``
     - every path to all four paths
     - 4 x 21, fanout 4
     - Metal4 spine, Metal3 stubs
     - none, repeaters only
     - 1
   * - ``str``
     - ``u_path k`` to delay line k
     - 29
     - Metal3 and Metal5
     - none
     - 1 (into the SRAM write)
   * - ``ted_err``
     - every path to the decoupling matrix
     - 4 x 13
     - Metal4 spine
     - none
     - 1
   * - ``phase_step``, ``phase_skip``, ``phase_valid``
     - phase tracker to every path
     - 4 x 18
     - Metal4 spine
     - none
     - 1
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - register file to every path
     - 4 + 30, address and data fanout 4
     - Metal4 spine
     - none
     - 1
   * - ``cfg_rdata``
     - every path to the register file
     - 4 x 24
     - Metal4 spine
     - none
     - 1
   * - ``rst_n``, ``cfg_rst_n``
     - reset registers to every path
     - 2, fanout 4
     - Metal4 spine
     - none
     - 1
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south pins and top segments to the paths
     - 8 chains, 1 enable
     - Metal4 spine
     - none
     - shift only

Routed
------

The first routed top (commit 11d8902) used Metal2 to Metal4 for most of the
spine's wiring, with 42 mm of TopMetal1 and no TopMetal2, as sign-off's wire
lengths by layer show. Every bus still takes one cycle, with repeaters only, and
flat timing at the slow corner has +0.28 ns of setup slack on the paths between
the partitions and the top. The spine was crowded along the partitions' east
pin edge, and some top nets now cross the east end of ``u_path1`` on TopMetal1,
between the partition's own TopMetal1 supply straps. These are feedthroughs in
all but name, and the next floorplan revision should either widen the spine or
list them here with their nets.

Estimates
---------

The longest exchange route, ``u_path0`` to ``u_path3`` with the mirrored pin
positions, is about 1.6 mm of buffered Metal4, roughly 0.9 ns at the slow corner,
inside the 3.7 ns that the partition budget leaves between two partitions. The
buses towards the top registers end at the spine's middle, where the decoupling
matrix and loops stand, and are shorter.
