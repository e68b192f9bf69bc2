Bus plan
========

Every bus between the partitions and the top is listed below with its route,
layers, stations and cycles. The partitions stand in a column on the west, and
the top's spine runs north to south along their east edges. Partition pins other
than the west samples sit on the east edge on Metal3 and Metal5, and the spine
runs on Metal4, so every bus leaves its partition eastwards, turns into the
spine, and enters its destination from the spine. The plan puts no top signal
over a partition, so that there are no feedthroughs, but the routed top has
some on TopMetal1 (see Routed). The table below is the plan from the floorplan,
and the routed figures follow it.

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

``make bus-routes`` traces every bus of the routed top from its driving pin
through the repeaters that the layout inserted, and writes the table in
``runs/bus_routes.rst``. The figures here are from the build of commit 0c7e803.
The top holds 1,378,907 um of signal wire, most of it on Metal3 (457,925 um),
Metal4 (342,312 um) and Metal2 (323,859 um), with 166,325 um on Metal5,
47,681 um on Metal1, 40,806 um on TopMetal1 and none on TopMetal2. Flat timing
at the slow corner has +0.277 ns of setup slack (``runs/final_signoff.rst``).

The spine carries most of the exchange and configuration wiring on Metal4, as
planned, but the router also took Metal5 and TopMetal1 for the long runs. The
longest route from ``u_path0`` to ``u_path3`` is 1,575 um with one repeater,
938 um of it on Metal4, close to the estimate below. The reverse direction is
longer (1,972 um), since it climbs to TopMetal1 for 841 um.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits, fanout
     - Repeaters
     - Longest route (um)
     - On Metal4 (um)
   * - exchange, ``u_path0`` to ``u_path3``
     - 21, 1
     - 22
     - 1,575
     - 938
   * - exchange, ``u_path3`` to ``u_path0``
     - 21, 1
     - 22
     - 1,972 (841 on TopMetal1)
     - 319
   * - exchange, all paths
     - 84, 4
     - 98
     - 1,972
     - 319
   * - configuration write
     - 34, 1 to 4
     - 47
     - 2,234
     - 976
   * - resets
     - 2, 4
     - 22
     - 2,418
     - 894
   * - clock
     - 1, 4
     - 11
     - 1,880 (1,179 on TopMetal1)
     - 256

Top nets cross the partitions on TopMetal1, which the partition's abstract
leaves open between its supply straps (``make check-lef``). Twenty-one nets run
over the full height of a partition, in twenty-two crossings. Twenty cross the
east end of ``u_path1``, between x = 1,467 and 1,746 um, among them the clock
net ``clknet_2_0__f_clk``, and one of these (``net1703``) goes on over
``u_path0``. The last one (``u_phase_tracker.phase_step[19]``) crosses
``u_path2``. They short nothing,
because the partition has nothing but its straps on TopMetal1. Note that each
level's parasitics are extracted apart, so any coupling between these wires and
the partition's wiring below them is in neither level's SPEF. None of them is
listed in ``flow/jtr_top/crossings.allow``, so ``make bus-routes`` fails, and
``make handoff`` with it. Either the floorplan keeps them off the partitions
(a wider spine, or a TopMetal1 obstruction over the partitions' east end), or
each one is listed in that file with its reason.

Estimates
---------

The longest exchange route, ``u_path0`` to ``u_path3`` with the mirrored pin
positions, is about 1.6 mm of buffered Metal4, roughly 0.9 ns at the slow corner,
inside the 3.7 ns that the partition budget leaves between two partitions. The
buses towards the top registers end at the spine's middle, where the decoupling
matrix and loops stand, and are shorter.
