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
the check finds no crossing on the build of commit 9f9b5e5, an earlier 2.0
build, or on that of 58dc7e4, whose layouts the release has. Only supply
wiring lies over the partitions. In the build of 58dc7e4 the
TopMetal2 straps run over each partition (25.9 to 27.6 mm) with their vias down
to its TopMetal1 straps. Off those straps, 386 to 482 um of the top's TopMetal1
supply wire and 8 to 26 TopVia2 vias lie inside each outline. The picture
``runs/jtr_top_topmetal1_2.0.png`` shows the TopMetal1 of the 2.0 top
(``make top-picture`` on the build of 58dc7e4), with the partitions' own straps,
and ``runs/jtr_top_topmetal1.png`` that of the 1.0 top.

Routed buses
------------

Figures come from the routed top of the build of commit 58dc7e4. Wire, layers
and repeaters come from ``scripts/bus_routes.py`` run on that build's routed
DEF and partition abstract with the arguments of ``make bus-routes``, whose
table for the 2.0 top is ``runs/bus_routes_2.0.rst`` (``runs/bus_routes.rst``
is the 1.3 top's). Route delay and slack come
from flat timing of the same build at both grades (``make flat-timing`` with
``GRADE=146`` at 6.835 ns and ``GRADE=133`` at 7.518 ns), mode ``func``, the
worst over the four placements. Clock skew comes from ``make clock-figures`` on
the same build with SPEF. Route delay and setup are taken at the slow corner
and hold at the fast corner. Layers are those that carry most of each bus. The
route delay is the top's part of the path, from the sending partition's output
buffer or the top's register or port to the receiving partition's input buffer
or the top's register, and it includes the top logic where a bus ends in logic
(the ``BUS ROUTES`` section of the flat timing report). Route delays and hold
slacks are the same in both grades' runs, since the layout and its parasitics
are shared and neither depends on the period.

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
     - Setup at 6.835 / 7.518 ns (ns)
     - Hold at 6.835 / 7.518 ns (ns)
   * - ``ant*_iq``
     - west pins to ``u_path k``
     - 96, 1
     - Metal2, Metal3
     - 96
     - 122
     - (with ``ant*_valid``)
     - 1.836 / 2.519
     - 0.156 / 0.156
   * - ``ant*_valid``
     - each west pin to all four paths
     - 4, 4
     - Metal4
     - 8
     - 1,337
     - 0.797
     - (with ``ant*_iq``)
     - (with ``ant*_iq``)
   * - ``xo`` to ``xi``
     - every path to all four paths
     - 84, 4
     - Metal4, Metal2
     - 102
     - 1,569
     - 1.313
     - 2.774 / 3.457
     - 0.483 / 0.483
   * - ``str``
     - ``u_path k`` to delay line k and the framer
     - 116, 1 to 6
     - Metal3, Metal5
     - 407
     - 1,374
     - 2.424 (8 logic cells)
     - 2.732 / 3.415
     - 0.213 / 0.213
   * - ``ted``
     - every path to the decoupling matrix
     - 52, 1 to 13
     - Metal4, Metal3
     - 6
     - 396
     - 1.308 (1 logic cell)
     - 4.026 / 4.709
     - 0.275 / 0.275
   * - ``phase_*``
     - phase tracker to every path
     - 66, 1 to 4
     - Metal5, Metal3
     - 6
     - 1,757
     - 1.098
     - 3.469 / 4.152
     - 0.426 / 0.426
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - register file to every path
     - 34, 1 to 4
     - Metal4, Metal2
     - 51
     - 1,934
     - 1.213
     - 3.922 / 4.605
     - 0.301 / 0.301
   * - ``cfg_rdata``
     - every path to the register file
     - 96, 1
     - Metal4, Metal2
     - 2
     - 1,058
     - 3.098 (3 logic cells)
     - 1.771 / 2.454
     - 0.387 / 0.387
   * - ``rst_n``, ``cfg_rst_n``
     - reset registers to every path
     - 2 from 3 drivers, 2 to 4
     - Metal4, Metal3
     - 33
     - 1,711
     - 2.465 (1 logic cell)
     - 2.122 / 2.805 (recovery)
     - 0.489 / 0.489
   * - ``scan_in``, ``scan_out``
     - south pins and top segments to the paths
     - 16, 1
     - Metal4, Metal3
     - 17
     - 1,728
     - 0.788
     - 1.926 / 2.609
     - 0.178 / 0.178
   * - ``scan_en``
     - south pin to every path
     - 1, 4
     - Metal4
     - 12
     - 1,664
     - held by case analysis
     - untimed
     - untimed
   * - ``clk``
     - north pin to every path's clock pin
     - 1, 4
     - Metal4, Metal5
     - 8
     - 1,910
     - (clock)
     - skew 79 to 81 ps at slow (target 100 ps)
     - skew 39 to 48 ps at fast (specification limit 150 ps)

The worst bus is the configuration read of ``u_path3``, whose ``cfg_rdata[20]``
has 1.771 ns at 6.835 ns and 2.454 ns at 7.518 ns into the register file
(``u_regfile.ack_rdata[20]``). The west samples come next, with 1.836 ns from
``ant0_valid`` into ``u_path3`` at 6.835 ns, and they have the least hold slack
of any bus (``ant0_iq[3]`` into ``u_path0``). The reset's hold figure is a
removal check, from ``path_rst_n`` to an asynchronous reset pin in ``u_path2``
(``u_detector.last_d_i[4]``). The flat checker
(``scripts/check_flat_timing.py`` as ``make flat-timing`` calls it) finds every
limit met in the reports of both grades.

The slack of a bus counts the whole register-to-register path, so it includes
the logic behind the pin registers where a bus's valid or enable fans out to
the input registers (``xi_valid``, ``phase_valid``, ``cfg_we``). The resets,
exchange inputs, phase update and configuration bus have 4.5 ns outside the
partition at both grades. Of these the reset into ``u_path0`` has the longest
route, 2.465 ns from the Q pin of ``path_rst_n``. The flat report at slow gives
that register's clock to output as 0.388 ns (rising, on its worst setup path),
so the top's part is 2.853 ns from the launching register's clock pin and
inside the 4.5 ns.

Scan slack is that of mode ``func``, where the scan inputs are still timed.
``scan_en`` is a constant in both modes (0 in ``func``, 1 in ``shift``), so
neither mode times it, and the resets are not timed in ``shift``. Mode
``shift`` has its own 40 ns clock, so both grades' runs give the same shift
figures. There the flat setup slack is 27.629 ns at slow (``s_axi_awvalid``
into ``u_axi_slave``'s ``req_addr[7]`` register, in the top) and the hold slack
0.065 ns at fast (``u_axi_slave``'s ``s_axi_rdata[28]`` register to its port,
in the top). The scan buses themselves have 28.094 ns of setup and 0.176 ns of
hold in ``shift``.

Exchange between the outermost partitions
-----------------------------------------

The exchange between ``u_path0`` and ``u_path3`` spans the whole column and is
the block's longest data route.

.. list-table::
   :header-rows: 1

   * - Direction
     - Longest route
     - Repeaters
     - Longest route delay, slow
     - Worst exchange setup slack into the receiver at 6.835 / 7.518 ns
   * - ``u_path0`` to ``u_path3``
     - 1,569 um (``xo_iq[0]``)
     - 2
     - 0.797 ns (``xo_iq[4]``)
     - 2.795 / 3.478 ns
   * - ``u_path3`` to ``u_path0``
     - 1,525 um (``xo_iq[11]``)
     - 1
     - 1.159 ns (``xo_iq[17]``)
     - 2.774 / 3.457 ns

The route delay runs from the sending partition's output buffer to the
receiving partition's input buffer (``EXCHANGE ROUTES`` in the flat timing
report). The slack column is the worst over every sender into that receiver.
Between two partitions the top's share is the receiving input budget less what
the sender keeps inside and the uncertainty, 4.5 - (period - 5.5) - 0.22 ns
(*Plan*, Speed grade 146.3 MHz, Partition budget). That is 2.945 ns at 6.835 ns
and 2.262 ns at 7.518 ns, which binds, because the sender keeps more inside at
the longer period. The longest exchange route of any placement is 1.313 ns
(``u_path2`` ``xo_iq[15]`` to ``u_path0`` ``xi_iq[55]``), 0.477 ns at the fast
corner. It takes 45% of the share at 6.835 ns, with 1.632 ns to spare, and 58%
at 7.518 ns, with 0.949 ns to spare, so the one partition budget holds in all
four places at both grades.

Folded pairs
------------

The reference design folds its processor array so that symmetric pairs share
bus wiring (*IBM Extends DSP Performance with Mfast*, section Fold, Bend, and
Mutate). We use the same idea for the exchange. In the partition the ``xo``
pins lie 10.08 to 57.96 um from its south edge. ``u_path1`` and ``u_path3`` are
mirrored, so each pair's ``xo`` pins face each other across the pair's shared
channel, within 58 um of it. Each ``xo`` bit drives all four receivers, the
sender's own ``xi`` included. The partner in the pair is reached by a short
stub across the channel, and the other pair by trunks down the spine, mostly on
Metal4 (76.9 mm of the exchange's wire) with Metal2 next (26.5 mm). The 84
exchange bits take 137.6 mm of wire in all, 1.64 mm a bit for its four
receivers, which is only a little more than the longest single route (1.57 mm)
because the trunk is shared. What the pairs do not share is the ``xi`` side.
The 80 ``xi_iq`` pins spread over 212 um of the partition's edge, because the
equalizer's registers behind them fill the partition's east end, so each trunk
branches into every partition along its edge.
