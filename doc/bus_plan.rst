Bus plan
========

The four partitions stand in a column on the west, and the top's spine runs
north to south along their east edges, 179.04 um wide between the partitions
and the delay-line SRAMs. Every partition pin but the west samples sits on the
east edge, on Metal3 and Metal5, so every bus leaves its partition eastwards,
runs in the spine and enters its destination from there. Every partition data
port is registered next to its pin, and flat timing has no multicycle path, so
each bus below takes exactly one ``clk`` cycle.

No top signal crosses a partition, and there are no feedthroughs. The
partition's abstract obstructs Metal1 to Metal5 and leaves TopMetal1 open
between its supply straps, and the top places a routing blockage on TopMetal1
over each partition, clear of those straps. ``make bus-routes`` reads the
routed top DEF and fails on any top signal wire inside a partition's outline
that ``flow/jtr_top/crossings.allow`` does not list. That file is empty, and
the check finds none. The picture ``runs/jtr_top_topmetal1.png`` shows the
top's TopMetal1 alone. Only supply wiring runs over the partitions (TopMetal2
straps and their vias down to the partitions' TopMetal1 straps).

Routed buses
------------

Figures come from the routed top of release 1.0 (``runs/release_1.0.rst``):
wire and repeaters from ``make bus-routes`` (``runs/bus_routes.rst`` holds the
full table), route delay and slack from ``make flat-timing``, the worst over the
four placements, route delay and setup at the slow corner and hold at the fast
corner, mode ``func``. Layers are those that carry most of each bus. The route
delay is the top's part of the path, from the sending partition's output
buffer or the top's register or port to the receiving partition's input buffer
or the top's register, and it includes the top logic where a bus ends in logic
(the ``BUS ROUTES`` section of the flat timing report).

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 8 8 8 8 8

   * - Bus
     - From, to
     - Bits, fanout
     - Main layers
     - Repeaters
     - Longest route (um)
     - Route delay (ns)
     - Setup (ns)
     - Hold (ns)
   * - ``ant*_iq``
     - west pins to ``u_path k``
     - 96, 1
     - Metal2, Metal3
     - 115
     - 125
     - (with ``ant*_valid``)
     - 2.200
     - 0.123
   * - ``ant*_valid``
     - each west pin to all four paths
     - 4, 4
     - Metal4
     - 8
     - 1,285
     - 1.000
     - (with ``ant*_iq``)
     - (with ``ant*_iq``)
   * - ``xo`` to ``xi``
     - every path to all four paths
     - 84, 4
     - Metal4, Metal2
     - 100
     - 1,772
     - 1.680
     - 2.538
     - 0.539
   * - ``str``
     - ``u_path k`` to delay line k and the framer
     - 116, 1 to 6
     - Metal3, Metal5
     - 334
     - 1,053
     - 2.459 (7 logic cells)
     - 3.127
     - 0.202
   * - ``ted``
     - every path to the decoupling matrix
     - 52, 1 to 14
     - Metal3, Metal4
     - 7
     - 458
     - 2.068 (2 logic cells)
     - 4.065
     - 0.282
   * - ``phase_*``
     - phase tracker to every path
     - 66, 1 to 4
     - Metal3, Metal4
     - 2
     - 1,259
     - 0.861
     - 4.327
     - 0.308
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - register file to every path
     - 34, 1 to 4
     - Metal4, Metal2
     - 48
     - 1,901
     - 1.781
     - 3.210
     - 0.300
   * - ``cfg_rdata``
     - every path to the register file
     - 96, 1
     - Metal4
     - 1
     - 1,063
     - 2.891 (4 logic cells)
     - 2.382
     - 0.360
   * - ``rst_n``, ``cfg_rst_n``
     - reset registers to every path
     - 2, 4
     - Metal4, Metal3
     - 33
     - 1,664
     - 3.812 (1 logic cell)
     - 1.460 (recovery)
     - 0.541 (removal)
   * - ``scan_in``, ``scan_out``
     - south pins and top segments to the paths
     - 16, 1
     - Metal4
     - 16
     - 1,485
     - 1.367
     - 1.628
     - 0.308
   * - ``scan_en``
     - south pin to every path
     - 1, 4
     - Metal4
     - 11
     - 1,806
     - held by case analysis
     - shift only
     - shift only
   * - ``clk``
     - north pin to every path's clock pin
     - 1, 4
     - TopMetal1, Metal4, Metal5
     - 11
     - 2,212
     - (clock)
     - skew 93 to 104 ps
     - (limit 150 ps)

The slack of a bus counts the whole register-to-register path, so it includes
the logic behind the pin registers where a bus feeds a clock gate enable
(``xi_valid``, ``phase_valid``, ``cfg_we``). Scan slack is that of mode
``func``, where the scan inputs are still timed. In mode ``shift`` at 40 ns the
flat setup slack is 27.0 ns and the hold slack the same 0.061 ns as in
``func`` (both inside a partition).

Exchange between the outermost partitions
-----------------------------------------

The exchange between ``u_path0`` and ``u_path3`` spans the whole column and is
the block's longest data route.

.. list-table::
   :header-rows: 1

   * - Direction
     - Longest route
     - Repeaters
     - Route delay, slow
     - Worst exchange setup slack into the receiver
   * - ``u_path0`` to ``u_path3``
     - 1,485 um
     - 1
     - 1.680 ns (``xo_iq[17]``)
     - 2.538 ns
   * - ``u_path3`` to ``u_path0``
     - 1,772 um
     - 2
     - 1.477 ns (``xo_iq[15]``)
     - 2.948 ns

The route delay runs from the sending partition's output buffer to the
receiving partition's input buffer (``EXCHANGE ROUTES`` in the flat timing
report). Against the 7.518 ns period it takes 22%, and it lies well inside the
3.7 ns that the partition budget leaves to the top between two partitions
(*Plan*, Boundary budgets). The longest exchange route of any placement is
1.680 ns, so the one partition budget holds in all four places.

Folded pairs
------------

The reference design folds its processor array so that symmetric pairs share
bus wiring (*IBM Extends DSP Performance with Mfast*, section Fold, Bend, and
Mutate). We use the same idea for the exchange. In the partition the ``xo``
pins lie 53.66 to 97.34 um from its south edge. ``u_path1`` and ``u_path3`` are
mirrored, so each pair's ``xo`` pins face each other across the pair's shared
channel, within about 100 um of it. Each ``xo`` bit is one net of fanout 4,
the sender's own ``xi`` included: the partner in the pair is reached by a
short stub across the channel, and the other pair by one trunk on Metal4 down
the spine between the two channels. The 84 exchange bits take 127.5 mm of
wire in all, 1.52 mm a bit for its four receivers, which is less than the
longest single route (1.77 mm) because the trunk is shared. What the pairs do not share is the ``xi`` side. The 80
``xi_iq`` pins spread over 258 um of the partition's edge, because the
equalizer's registers behind them fill the partition's east end, so each
trunk branches into every partition along its edge.
