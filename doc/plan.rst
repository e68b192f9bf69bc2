Joint symbol-timing recovery block: plan
========================================

The block recovers symbol timing jointly for the four receive paths of the 2x2
dual-polarized LoS MIMO backhaul modem. Each antenna delivers 24-bit I/Q samples
at two samples a symbol. Each path interpolates its antenna with a cubic Farrow
filter, the four interpolated streams are exchanged, and every path equalizes
one output stream from all four antennas, slices it (256-QAM) and measures its
timing error with a Mueller-Muller detector. The top maps the four stream errors
back to the antennas through a 4x4 decoupling matrix, filters them in one PI
loop per antenna and returns a phase update to each interpolator. The four
streams leave through deskew delay lines and a framer, aligned, to the LDPC
decoder. Throughput is one sample per antenna per cycle in and one symbol per
stream every two cycles out, 66.5 Mbaud and 2.13 Gb/s of decisions at 133 MHz.

What is seen at the ports and registers is specified in ``doc/interface.rst``.
This note gives the structure, clocking, budgets, floorplan and power plan, and
derives their sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Path partition
     - ``jtr_path``
     - ``u_path0`` to ``u_path3``
     - history SRAM, window, Farrow interpolator, equalizer row, slicer,
       detector, path registers
   * - Top
     - ``jtr_top``
     - one
     - exchange wiring, decoupling matrix, PI loops, phase tracker, four
       delay-line SRAMs, framer, register file, AXI4-Lite slave, clock gate and
       reset synchronizers

Path k serves antenna k and stream k. The partition is hardened once and placed
four times, so its RTL has no instance-specific logic: all four receive all four
antenna valids and all four interpolated samples.

The equalizer size is set by ``TAPS`` in ``jtr_pkg``, the taps per antenna
pair (1 to 3). Throughput does not depend on it.

Timing recovery
---------------

Each path holds a phase ``tau`` in 1/4096 sample. Its integer part picks the
base of the four Farrow points from a six-sample window (-1, 0 or +1 about the
centre), and its fraction gives mu. The loop updates arrive from the top's phase
tracker, which holds a copy of every path's phase and keeps it within -1 to +2
samples. When all four phases have moved past +1 sample, the tracker moves all
four back by one symbol and the next symbol slot is dropped on every path. The
block so follows a transmitter whose symbol rate is below half the sample rate
for any length of time, and the four paths stay aligned because the skip is
common. The integer alignment between antennas is the programmed history offset.

A west gap stops the symbol slots but not the rest of the loop, so updates can
arrive while no slot is taken. Each update is added once on arrival, and a slot
uses every update that arrived 20 edges or more after the slot that produced it.
The model follows the same rule, so runs with gaps are compared bit for bit.

Clocks and resets
-----------------

``clk`` is the only clock input (7.518 ns). ``aclk`` is made inside by
``jtr_clk_gate`` from ``clk`` and the chip's ``aclk_en``, so it rises with every
second edge of ``clk`` (15.036 ns), edge-aligned and synchronous. The SDC
creates it as a generated clock at the gate's output. ``aclk_en`` is the AXI
clock's phase at the boundary: the top registers it and acts on an AXI request
only in the ``clk`` cycle that follows an ``aclk`` edge. Requests cross by a
toggle handshake and read data is held until the slave takes it, so every
access acts exactly once whatever the parity of the round trip. Paths between
the two clocks are timed as one ``clk`` cycle, and no synchronizer is needed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Reaches
   * - Core
     - ``rst_n`` through ``jtr_rst_sync`` (asynchronous assert, synchronous
       release)
     - the register ``path_rst_n``, which resets the paths' and the top's
       datapath and also carries the flush (``RUN`` clear) and restarts
   * - Configuration
     - ``s_axi_aresetn`` through ``jtr_rst_sync`` with synchronous assertion
     - the register file, and one register driving every path's ``cfg_rst_n``
   * - AXI slave
     - ``s_axi_aresetn`` with asynchronous assertion, released on ``aclk``
     - the slave alone

``test_mode`` holds every reset inactive. In mode ``shift`` (``scan_en`` and
``test_mode`` high, ``clk`` at 40 ns) the clock gate's test enable is
``scan_en``, so ``aclk`` follows ``clk``.

Pipeline budgets
----------------

Edges are counted from the symbol slot, where the Farrow input register loads
(edge F). The exact timing is in the specification's Timing section.

.. list-table:: West sample to east symbol, beyond the offsets, oldest base
   :header-rows: 1

   * - Stage
     - Cycles
   * - history write, read and read-data register, from the input register
     - 3
   * - window shift and wait at the oldest base, to the slot
     - 6
   * - Farrow, input register to ``xo``
     - 4
   * - exchange to the ``xi`` register
     - 1
   * - equalizer row, both halves
     - 4
   * - slicer and ``str`` register
     - 1
   * - delay-line write, read and east register
     - 3
   * - total (limit 25)
     - 22

.. list-table:: Slicer decision to applied phase
   :header-rows: 1

   * - Stage
     - Cycles
   * - detector and ``ted_err`` register
     - 1
   * - top input register
     - 1
   * - decoupling matrix
     - 3
   * - loop filter
     - 1
   * - phase tracker and ``phase_step`` register
     - 1
   * - partition input register
     - 1
   * - phase update
     - 1
   * - load at the next slot
     - 1
   * - total (limit 12)
     - 10

The reserve is 3 cycles and 2 cycles. A stage added anywhere must come out of
another. The programmed buffer offsets are the history offset (one cycle a
sample) and the deskew (two cycles a symbol).

Boundary budgets
----------------

Every partition data port is registered next to its pin. The partition budget
is 5.5 ns input delay and 5.5 ns output delay against the partition's mean clock
arrival. That leaves 7.518 - 5.5 = 2.0 ns inside the partition at each end, of
which 0.22 ns is uncertainty, so about 1.8 ns for the register's clock-to-output
or setup and the wire to the pin. Between two partitions the top has
7.518 - 0.22 - 2 x 1.8 = 3.7 ns for the route and the skew between their clock
pins. The worst route, ``u_path0`` to ``u_path3`` with mirrored pin positions,
is about 1.6 mm of buffered Metal4, roughly 0.9 ns at the slow corner, so the
budget holds in all four placements.

At the top ports the west inputs have 3.0 ns of input delay into the partition's
input register, which leaves 4.3 ns for about 30 um of wire and the setup. The
east outputs have 3.8 ns of output delay from the east register, which takes the
delay-line SRAM's read data, so its clock-to-output and up to 1 mm of buffered
wire must fit the 3.5 ns left. AXI has 7.5 ns each way against ``aclk``.

The top's clock tree gives each partition's clock pin an early branch, so that
the partition's registers (pin latency plus the partition's own insertion delay
from its timing view) line up with the top's registers. Skew at the partition
interfaces is at most 150 ps, measured flat.

Hold into the SRAMs is the other limit. The slow Liberty asks 0.85 to 1.38 ns on
the address and 1.03 to 1.09 ns on data and bit mask, rising with the clock
slew. We budget 1.1 ns, hold the SRAM clock pins' slew near 0.2 ns, tie the bit
masks high, and leave room for two delay cells beside each timed input along the
pin edge.

Floorplan
---------

.. code-block:: text

        north: clk, aclk_en, rst_n, s_axi_*
   +-------------------------------------------+--------------------------+
   | u_path0 (R0)   SRAM in the SW corner      | spine | AXI, registers   |
   | ant0 west      window, Farrow, equalizer  |       | delay line 0     | str0 east
   +------------- 20.16 um channel ------------+       | delay line 1     | str1 east
   | u_path1 (MX)   SRAM in the NW corner      |       |                  |
   +------------- 20.16 um channel ------------+       | matrix, loops    |
   | u_path2 (R0)                              |       | delay line 2     | str2 east
   +------------- 20.16 um channel ------------+       | delay line 3     | str3 east
   | u_path3 (MX)                              |       |                  |
   +-------------------------------------------+--------------------------+
        south: scan_en, test_mode, scan_in, scan_out

The four partitions stand in a column on the west, 30.24 um inside the die
edge, with plain channels of 20.16 um between them. ``u_path1`` and ``u_path3``
are mirrored, so each pair's SRAMs sit back to back at the west end of their
shared channel. In a partition the samples enter on the west edge above the
SRAM, whose pins face north into the logic, and data flows east through the
Farrow filter to the equalizer. Every other partition pin is on the east edge,
on Metal3 and Metal5, facing the top's spine.

The top column east of the partitions holds the spine next to their east edges
(exchange, configuration bus, clock trunk and repeaters), the four delay-line
SRAMs one to a partition row with their pins facing the row's logic, the
decoupling matrix and loops at the middle and the AXI logic at the north end.
Each stream's east pins stand at its partition's height.

No top signal crosses a partition. The partition's abstract leaves TopMetal1 open
between its supply straps, so the top places a routing blockage on TopMetal1 over
each partition, clear of the straps. Every north-south wire of the top then runs
east of the partitions, in the spine, over the delay-line SRAMs (whose Metal1 to
Metal4 are blocked) or among the top logic.
The SRAMs stand 20.16 um from the core's east edge, which is room for the east
pins, and the spine between the partitions and the SRAMs is 179.04 um wide, of
which the SRAM halos take 10.08 um. Most east output registers stand along the
SRAMs' pin edges.

Utilization is the area of the standard cells and the SRAM over the core area,
at the start of placement with the scan flops in. With TAPS = 2 the partition's
cells take 239,876 um2 at that point and the SRAM 96,267 um2, 336,143 um2 in all.
At 52% that asks for 646,400 um2. We take 100 rows (378.00 um) and 3,583 sites
(1,719.84 um), 650,100 um2, which gives 51.7%. With a margin of one row and six
sites the partition outline is 1,725.60 x 385.56 um.

The die height follows from the column: 4 x 385.56 + 3 x 20.16 + 2 x 30.24 =
1,663.20 um. At 1.6:1 the die is 2,661.12 um wide, which leaves a top column of
905 um, enough for the 702.83 um SRAM beside the spine. The outline is
2,661.12 x 1,663.20 um.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: at most 2.0% inside a partition and 1.0% at the top.

The partition grid has Metal1 rails, TopMetal1 vertical straps that are the
partition's supply pins, and Metal5 horizontal straps across the SRAM joining its
Metal4 supply pins. The top grid has TopMetal1 vertical and TopMetal2 horizontal
straps, joined to the partitions' TopMetal1 pins. The top may not put power on
Metal5, so over each delay-line SRAM a TopMetal1 strap lies on each of its
Metal4 supply stripes (``VDD!`` and ``VDDARRAY!`` share one), joined by stacked
vias with Metal5 only as via landings.

Test
----

Full scan with mux-D scan flops. Each partition has two chains, and the top has
eight: chain 2p + c runs through a top segment and partition p's chain c.
Lengths are balanced within 10%, and no chain ends on a synchronizer's first
stage. Clock gates take ``scan_en`` as test enable. The scan ports stand in the
RTL with the outputs tied low and are connected when the chains are stitched.

RTL freeze
----------

The RTL is frozen at commit 34d8ed5 with ``TAPS`` = 2. The first full pass
through routing, GDS and the sign-off checks of both levels called for one RTL
change: sign-off's gate-level simulation of ``jtr_path`` failed on the two
assertions (SRAM ports, symbol spacing at the decoupling matrix), which judged
the power-up state at the first clock edge before the resets had acted. Both now
check at the falling edge. No logic changed. From here on an RTL change needs a
reason from a report, a review finding or a failing test, and the change and its
reason are recorded in ``runs/``.

The die outline at freeze is 2,661.12 x 1,663.20 um (1.600:1), as derived in
the floorplan above from 52% partition utilization.
