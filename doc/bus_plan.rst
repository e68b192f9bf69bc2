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
the check finds no crossing on either the 2.0 top or the build of commit
3f3b9bb. Only supply wiring lies over the partitions. In both builds the
TopMetal2 straps run over each partition (25.9 to 27.6 mm) with their vias down
to its TopMetal1 straps. Off those straps, 386 to 482 um of the top's TopMetal1
supply wire and 8 to 26 TopVia2 vias lie inside each outline. The picture
``runs/jtr_top_topmetal1.png`` shows the TopMetal1 of the 1.0 top alone. No
such picture has been drawn from the 2.0 top.

Routed buses
------------

Figures come from the routed top of the build of commit 3f3b9bb. Wire, layers
and repeaters come from ``scripts/bus_routes.py`` run on that build's routed
DEF and partition abstract with the arguments of ``make bus-routes``. The bus
table kept under ``runs`` is still the 1.3 top's. Route delay and slack come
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
     - 124
     - (with ``ant*_valid``)
     - 1.796 / 2.479
     - 0.160 / 0.160
   * - ``ant*_valid``
     - each west pin to all four paths
     - 4, 4
     - Metal4
     - 8
     - 1,320
     - 0.847
     - (with ``ant*_iq``)
     - (with ``ant*_iq``)
   * - ``xo`` to ``xi``
     - every path to all four paths
     - 84, 4
     - Metal4, Metal2
     - 95
     - 1,697
     - 1.669
     - 2.104 / 2.787
     - 0.542 / 0.542
   * - ``str``
     - ``u_path k`` to delay line k and the framer
     - 116, 1 to 6
     - Metal3, Metal5
     - 340
     - 1,384
     - 2.443 (8 logic cells)
     - 2.668 / 3.351
     - 0.192 / 0.192
   * - ``ted``
     - every path to the decoupling matrix
     - 52, 1 to 15
     - Metal2, Metal4
     - 8
     - 387
     - 1.896 (1 logic cell)
     - 3.443 / 4.126
     - 0.254 / 0.254
   * - ``phase_*``
     - phase tracker to every path
     - 66, 1 to 4
     - Metal5, Metal3
     - 4
     - 1,523
     - 1.862
     - 2.632 / 3.315
     - 0.456 / 0.456
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - register file to every path
     - 34, 1 to 4
     - Metal4, Metal2
     - 49
     - 2,012
     - 1.924
     - 3.018 / 3.701
     - 0.304 / 0.304
   * - ``cfg_rdata``
     - every path to the register file
     - 96, 1
     - Metal4, Metal2
     - 1
     - 968
     - 3.102 (4 logic cells)
     - 1.896 / 2.579
     - 0.332 / 0.332
   * - ``rst_n``, ``cfg_rst_n``
     - reset registers to every path
     - 2 from 3 drivers, 2 to 4
     - Metal4, Metal3
     - 25
     - 1,661
     - 2.578 (1 logic cell)
     - 1.843 / 2.526 (recovery)
     - 0.536 / 0.536
   * - ``scan_in``, ``scan_out``
     - south pins and top segments to the paths
     - 16, 1
     - Metal4, Metal3
     - 16
     - 1,658
     - 1.383
     - 1.227 / 1.910
     - 0.252 / 0.252
   * - ``scan_en``
     - south pin to every path
     - 1, 4
     - Metal4
     - 15
     - 1,502
     - held by case analysis
     - untimed
     - untimed
   * - ``clk``
     - north pin to every path's clock pin
     - 1, 4
     - Metal4, Metal5
     - 8
     - 1,842
     - (clock)
     - skew 92 to 93 ps at slow (target 100 ps)
     - skew 40 to 52 ps at fast (specification limit 150 ps)

The worst bus is the scan chain input of ``u_path0``, whose ``scan_in[0]`` has
1.227 ns at 6.835 ns and 1.910 ns at 7.518 ns. The reset comes next, with a
recovery slack of 1.843 ns into ``u_path1`` at 6.835 ns. Among the data buses
the west samples have the least setup slack (``ant2_valid`` into ``u_path1``)
and the least hold slack (``ant0_iq[3]`` into ``u_path0``). The reset's hold
figure is a removal check, from ``path_rst_n`` to an asynchronous reset pin in
``u_path2`` (``u_detector.last_d_i[4]``). The flat checker
(``scripts/check_flat_timing.py`` as ``make flat-timing`` calls it) finds every
limit met in the reports of both grades.

The slack of a bus counts the whole register-to-register path, so it includes
the logic behind the pin registers where a bus's valid or enable fans out to
the input registers (``xi_valid``, ``phase_valid``, ``cfg_we``). The resets,
exchange inputs, phase update and configuration bus have 4.5 ns outside the
partition at both grades. Of these the reset into ``u_path1`` has the longest
route, 2.578 ns from the Q pin of ``path_rst_n``, so it stays inside the 4.5 ns
while that register's clock to output is below 1.922 ns. The flat reports show
that clock to output only on a hold path (0.319 ns at slow, taken early), so
the late sum from the clock pin is not given here.

Scan slack is that of mode ``func``, where the scan inputs are still timed.
``scan_en`` is a constant in both modes (0 in ``func``, 1 in ``shift``), so
neither mode times it, and the resets are not timed in ``shift``. Mode
``shift`` has its own 40 ns clock, so both grades' runs give the same shift
figures. There the flat setup slack is 27.396 ns at slow, on the scan bus
itself (``scan_in[0]`` into ``u_path0``), and the hold slack 0.086 ns at fast
(``u_deskew``'s ``east_soft[78]`` register to the port ``str3_soft[18]``, in
the top). The scan buses have 0.252 ns of hold in ``shift``.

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
     - 1,663 um (``xo_iq[1]``)
     - 1
     - 1.481 ns (``xo_iq[7]``)
     - 2.660 / 3.343 ns
   * - ``u_path3`` to ``u_path0``
     - 1,529 um (``xo_iq[17]``)
     - 1
     - 1.630 ns (``xo_iq[0]``)
     - 2.445 / 3.128 ns

The route delay runs from the sending partition's output buffer to the
receiving partition's input buffer (``EXCHANGE ROUTES`` in the flat timing
report). The slack column is the worst over every sender into that receiver.
Between two partitions the top's share is the receiving input budget less what
the sender keeps inside and the uncertainty, 4.5 - (period - 5.5) - 0.22 ns
(*Plan*, Speed grade 146.3 MHz, Partition budget). That is 2.945 ns at 6.835 ns
and 2.262 ns at 7.518 ns, which binds, because the sender keeps more inside at
the longer period. The longest exchange route of any placement is 1.630 ns
(``u_path3`` ``xo_iq[0]`` to ``u_path0`` ``xi_iq[60]``), 0.548 ns at the fast
corner. It takes 55% of the share at 6.835 ns, with 1.315 ns to spare, and 72%
at 7.518 ns, with 0.632 ns to spare, so the one partition budget holds in all
four places at both grades.

Folded pairs
------------

The reference design folds its processor array so that symmetric pairs share
bus wiring (*IBM Extends DSP Performance with Mfast*, section Fold, Bend, and
Mutate). We use the same idea for the exchange. In the partition the ``xo``
pins lie 10.92 to 42.00 um from its south edge. ``u_path1`` and ``u_path3`` are
mirrored, so each pair's ``xo`` pins face each other across the pair's shared
channel, within 42 um of it. Each ``xo`` bit drives all four receivers, the
sender's own ``xi`` included. The partner in the pair is reached by a short
stub across the channel, and the other pair by trunks down the spine, mostly
on Metal4 (65.8 mm of the exchange's wire) with Metal2 next (29.7 mm). The 84
exchange bits take 130.9 mm of wire in all, 1.56 mm a bit for its four
receivers, which is less than the longest single route (1.66 mm) because the
trunk is shared. What the pairs do not share is the ``xi`` side. The 80
``xi_iq`` pins spread over 252 um of the partition's edge, because the
equalizer's registers behind them fill the partition's east end, so each
trunk branches into every partition along its edge.
