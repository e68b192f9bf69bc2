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

What is seen at the ports and registers is specified in *Interface and
behaviour*.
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
samples. Lock points repeat every symbol, so within that range an antenna can
lock on either of two symbols, except from 0 to +1 sample where there is one.
Each loop also keeps an error level, the magnitude of its error averaged over
about 256 updates, and counts as locked while the level is low. The tracker
takes the antenna that has stayed locked longest as its reference, and the
locked antennas define the symbol that the streams carry. Before each update
a locked antenna more than half a symbol from the reference moves one symbol
towards it, or, where that would take its phase out of the range, it becomes
the reference and the others move to its symbol. An antenna that has not
locked is left to acquire and moves only when an end of the range stops it.
The lower end moves it up one symbol when it stops it on another symbol, or
on the reference's while a locked antenna lies at 0 or above, since its lock
point on their symbol then lies inside the range one symbol up. When the
antennas on the reference's symbol all lie below 0 and the lower end stops
one that has not locked, its lock point lies outside the range, and all move
up one symbol. The lower end stops an antenna that it pushes back 16 updates
in a row, or that lies at the end after 512 pushes without rising half a
sample above it, which catches a lock point beyond the detector's pull-in
below the range as well. A locked antenna is therefore moved only to bring
the locked antennas onto one symbol, or by that lift while an antenna lies
stopped at the lower end, and its stream keeps its symbols once they are.

When every antenna on the reference's symbol (all four before any has locked)
has passed +1.25 samples, or one of them has reached the upper end, the next
symbol slot is dropped on every path. Every phase at +1 sample or more moves
back by one symbol with the skip, so its interpolation point stays where it
was. A phase below +1 sample is kept, so that antenna moves on one symbol,
which happens only to antennas on another symbol. The quarter sample past +1
keeps the phases a quarter sample above the lower end after the skip, so noise
at a lock point near either end never carries the loops across it and back.
The block so follows a transmitter whose symbol rate is at most half the
sample rate for any length of time, and the four paths stay aligned because
the skip is common and the antennas are kept on one symbol. The integer
alignment between antennas is the programmed history offset.

Each PI loop keeps its integrator at zero or above while the tracker holds the
antenna at the lower end (-1 sample), so that the integrator does not wind up
against the end. The tracker gives the loop filter a flag for each antenna at
the lower end, and the loop filter gives the tracker the lock flags.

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
   * - Core, east port
     - ``rst_n`` through ``jtr_rst_sync`` (``u_core_rst_sync``, asynchronous
       assert, synchronous release)
     - the east valid and frame marker registers
   * - Core, datapath
     - ``rst_n`` through a second ``jtr_rst_sync`` with synchronous assertion
       (``u_core_sync``), and the east port's reset sampled at two edges
       (``east_sync``)
     - the register ``path_rst_n``, which resets the paths' and the top's
       datapath and also carries the flush (``RUN`` clear) and restarts
   * - Configuration
     - ``s_axi_aresetn`` through ``jtr_rst_sync`` with synchronous assertion
     - the register file, and one register driving every path's ``cfg_rst_n``
   * - AXI slave
     - ``s_axi_aresetn`` with asynchronous assertion, released on ``aclk``
     - the slave alone

``path_rst_n`` is a plain register, so the datapath reset asserts and releases
only at ``clk`` edges, and no register that the core reset leaves alone sees it
change between edges. ``u_core_sync`` gives the release its timing.
``east_sync`` also catches a pulse of ``rst_n`` that no edge samples low,
because the east port's reset stays low until two edges after it.
``reset_seen`` tells the release of a reset that ``u_core_sync`` saw, while
``east_sync`` is still low, from such a pulse. The edges at which each case
starts and ends are specified in *Interface and behaviour*, section *Clocks and
resets*.

The registers that a flush keeps take datapath state only while the datapath
reset is high: ``STATUS.CLAMP``, ``PATH_STATUS``, the ``LOOP_INTEGRAL``
readback and the slip count. A cleared register's output therefore never
reaches them untimed. The framer takes a slip, or moves its frame count, only
for a word that no flush cuts off, so a word that would be registered at a
flush's first edge is neither registered nor absorbed. The core reset can
still hold or clear the east valid of a word that has taken a slip, since it
acts there at once. ``east_sync`` shows two edges later whether the reset was
low at the word's edge or the next, and the register file then gives the slip
back, unless a ``FRAME_SLIP`` write has replaced the count since.

``test_mode`` holds every reset inactive. In mode ``shift`` (``scan_en`` and
``test_mode`` high, ``clk`` at 40 ns) the clock gate's test enable is
``scan_en``, so ``aclk`` follows ``clk``.

Clocking
--------

From release 1.2 the top's clock is a trunk laid out by plan. It runs from the
``clk`` pin on the north edge to taps for each partition's clock pin, the four
delay-line SRAMs, the top's register groups and the AXI clock gate. The trunk
stage (``flow/top12/trunk.tcl``) finds the stage points by query on the
floorplan, places and fixes the stage cells before placement, and the trunk is
routed before the signals. The tree builder builds only the levels below the
register taps and behind the clock gates. In release 1.0 the tree builder
chose the whole tree. Its insertion delay at the top's registers rose from
1.658 ns in the first top build to 1.916 ns in the released layout
(``runs/closure.rst``) and to 1.959 ns in 1.1, where the new wires beside the
trunk delayed the top's registers by 33 to 45 ps (``runs/eco1.rst``).

Partition insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's registers see the clock later than its ``clk`` pin by the
partition's own tree. Its timing views give the earliest and latest register
(``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``) against the
slew at the pin. We take the mean of the two as the partition's insertion
delay. The table gives the rising edge at index points of the views' tables.

.. list-table::
   :header-rows: 1

   * - Corner
     - Slew at ``clk``
     - Earliest
     - Latest
     - Insertion delay
   * - slow
     - 0.039 ns
     - 0.874 ns
     - 1.045 ns
     - 0.960 ns
   * - slow
     - 0.174 ns
     - 0.934 ns
     - 1.105 ns
     - 1.019 ns
   * - fast
     - 0.039 ns
     - 0.379 ns
     - 0.443 ns
     - 0.411 ns
   * - fast
     - 0.174 ns
     - 0.417 ns
     - 0.481 ns
     - 0.449 ns

The spread between earliest and latest is 0.171 ns at slow and 0.064 ns at
fast at every slew. The insertion delay grows by about 40 ps for each 0.1 ns
of edge at the pin, in the view and in the partition's routed netlist alike.
A weak partition tap would leave that edge to the load of a routed net, which
the clock stage only estimates, so the partition taps are kept strong and the
partition branch is slowed, where it must be, at stages ahead of them.

Trunk
~~~~~

The floorplan fixes where the trunk can run. The partitions end at
x = 30.24 + 1,725.60 = 1,755.84 um and the SRAMs begin 179.04 um further east,
so the spine's centre line is at x 1,845.36 um. The channels between partition
rows have their centre lines at y 1,237.32, 831.60 and 425.88 um. Each
partition's ``clk`` pin is on its east edge (Metal3), 215.04 um above the
outline's lower edge in R0 and 170.52 um in MX, which puts the four pins at
y 1,462.44, 1,012.20, 651.00 and 200.76 um. Every pin is therefore 225.12 um from
the centre line of the channel next to it, and a branch down the middle
channel that splits at the two outer channels reaches all four pins over the
same wire.

.. code-block:: text

   clk pin -- root -- center -+- north -+- path0 tap -- u_path0/clk
                              |         +- path1 tap -- u_path1/clk
                              +- south -+- path2 tap -- u_path2/clk
                              |         +- path3 tap -- u_path3/clk
                              +- delay0 -- delay1 -+- aclk tap -- AXI clock gate
                                                   +- top hub -+- gates tap -- register file's gates
                                                               +- north hub -- registers0 tap, SRAM 0 chain
                                                               +- middle hub -- registers1 and 2 taps, SRAM 1 and 2 chains
                                                               +- south hub -- registers3 tap, SRAM 3 chain

Every stage is named ``clk_trunk_`` and its net takes the stage's name with
``_net``, because a netlist reader refused a cell and a net of one name.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell placed
     - Sizes that the clock stage or the trim may choose
     - Place
   * - ``root``, ``center``
     - ``sg13g2_inv_16``
     - kept
     - under the ``clk`` pin in the top row, and on the spine's centre line
       in the middle channel
   * - ``north``, ``south``
     - ``sg13g2_inv_16``
     - ``inv_16``, ``inv_8`` or ``inv_4``, both alike (clock stage)
     - on the spine's centre line, in the north and south channels
   * - ``path0`` to ``path3``
     - ``sg13g2_inv_16``
     - ``inv_16`` or ``inv_8``, all four alike (clock stage)
     - level with the partition's ``clk`` pin, 10 um east of the partition's
       halo (10.08 um)
   * - ``delay0``
     - ``sg13g2_buf_16``
     - ``buf_16`` to ``buf_2`` (clock stage)
     - in the middle channel, a third of the way from the centre line to the
       top hub
   * - ``delay1``
     - ``sg13g2_buf_16``
     - kept
     - in the middle channel, two thirds of the way to the top hub
   * - ``top``
     - ``sg13g2_buf_16``
     - ``buf_16``, ``buf_8`` or ``buf_4`` (clock stage)
     - in the middle channel, 20 um west of the SRAMs' halo
   * - ``top_north``, ``top_middle``, ``top_south``
     - ``sg13g2_buf_16``
     - kept
     - midway in x between the north register tap and the SRAM clock pins,
       midway between the north SRAM pair and the north register tap, in the
       middle channel, and midway between the south pair and the south
       register tap
   * - ``registers0`` to ``registers3``
     - ``sg13g2_buf_16``
     - ``buf_16`` to ``buf_2`` (clock stage, then trim)
     - at the centroid of the top's rows east of the partitions in each
       partition row's band, from channel centre line to channel centre line
   * - ``gates``
     - ``sg13g2_buf_16``
     - ``buf_16`` to ``buf_2`` (clock stage, then trim)
     - 20 um west of the north register tap
   * - ``aclk``
     - ``sg13g2_buf_16``
     - ``buf_16`` to ``buf_2`` (clock stage)
     - 20 um east of the north register tap, with the AXI clock gate fixed
       four sites east of it
   * - ``sram0_delay0`` to ``sram3_delay3``
     - ``sg13g2_buf_16``
     - kept
     - four of the five stages in a row west of each SRAM tap
   * - ``sram0_delay4`` to ``sram3_delay4``
     - ``sg13g2_buf_16``
     - ``buf_16`` to ``buf_1`` (clock stage, then trim)
     - the last stage of each row, next to the SRAM tap
   * - ``sram0`` to ``sram3``
     - ``sg13g2_buf_8``
     - ``buf_16`` to ``buf_2`` (clock stage)
     - at the mean x of the eight SRAM clock pins, in the row beyond the SRAM's
       pin-side halo and its two rows of hold delay cells

The partition branch has four inverters, so each ``clk`` pin gets the clock in
phase. Its wire is about 1,050 um from the ``clk`` pin to ``center``, 406 um on
to ``north`` or ``south``, 294 um to the tap and 20 um to the pin, 1.77 mm in
all and the same for every partition. The partition's registers come a whole
partition tree after their pin, so this branch is built fast and the top's
branch is held back to meet it by the two delay buffers, the top hub and the
region hubs. Each SRAM gets five light stages ahead of its tap, because an SRAM
is a sink with no tree below it and the stages stand in for the depth that the
registers' trees have. The region hubs exist because an SRAM pair blocks
Metal1 to Metal4 over 294 um of height and its TopMetal1 carries the SRAM
straps. A trunk net with loads on both sides of a pair was routed round it
through the spine, so every region of the top (north of the north pair,
between the pairs and south of the south pair) is fed from its own hub along
the spine.

The AXI clock gate is fixed beside its tap and marked don't-touch, so the
repairs leave it alone. The port buffering skips a net with such a load, so the
trunk stage gives ``aclk_en`` its input buffer (``aclk_en_input``) itself and
the placer places it. Every trunk stage is fixed and marked don't-touch, so the
tree builder and the repairs leave the trunk alone.

Clock stage
~~~~~~~~~~~

The clock stage (``flow/top12/clock.tcl``) balances the trunk on placement
estimates. It estimates clock wires with Metal4's resistance and capacitance,
since the platform's clock values gave four times the resistance that
extraction gave the trees below the taps. In order:

- Each register on the port's net moves to the nearest register tap and each
  register-file clock gate to the ``gates`` tap. The trees are built (see
  Trees below the taps).
- The latest register tap keeps its size. Every other register tap and the
  ``gates``, ``aclk`` and SRAM taps are sized so that their sinks come nearest
  the latest tap's registers, and then the last stage ahead of each SRAM tap,
  since a tap that drives two pins alone hardly moves them with its size.
- The top hub is sized so that the partitions' registers, at the mean of their
  view's earliest and latest, come nearest the mean of the top registers that
  meet them, all four partitions at once.
- Where the top still comes more than 25 ps late, the partition branch is
  slowed, all four partitions alike. The partition taps, the shared ``north``
  and ``south`` stages and ``delay0`` are chosen together from the sizes in the
  table. The shared stages move the partitions in steps of 60 to 110 ps, the
  taps in steps of 20 to 40 ps, and ``delay0`` moves the top in steps of 5 to
  50 ps, so no one of them alone brings the two within 25 ps.

The top registers that meet a partition are those in the fan-in and fan-out
of its ports, the clock and resets aside. The mean of every top register is not used, because it
takes in the AXI clock's registers, which are a tree level earlier and met by
no partition.

Layers and wire rule
~~~~~~~~~~~~~~~~~~~~

The trunk runs north-south on Metal4 and east-west on Metal5, the preferred
directions of the two layers, and may use TopMetal1. Metal1 to Metal3 serve
only to reach the stage pins. The spine's lower layers carry the exchange and
configuration buses, and the SRAMs block Metal1 to Metal4.

All trunk nets carry the rule ``clock_trunk``, twice the default width and five
times the default spacing on every layer. On Metal4 and Metal5 that is 0.40 um
wide with 1.05 um to the next wire, where the default is 0.20 um with 0.21 um.
On TopMetal1 it is 3.28 um with 8.20 um.

- The spacing is what 1.1 lacked. Its new wires came to the default spacing
  beside the trunk and added coupling capacitance (the net behind
  ``clkbuf_1_0_0_clk`` went from 0.0892 to 0.0967 pF). On the 0.48 um Metal4
  pitch, 1.05 um keeps the first two tracks on either side of a trunk wire
  free, and the nearest neighbour on the third track stands 1.14 um off. With
  three times the spacing (0.63 um) the router filled the second track,
  0.66 um from the trunk wire, and wires there gave most of the trunk's
  coupling. At the third track the coupling per micron is about 40% of that
  at the second. A later change that routes beside the trunk cannot come
  closer.
- The double width halves the resistance of the long runs, 1.77 mm from the
  ``clk`` pin to each partition.
- A shield is not used. It would need supply wires beside the trunk on Metal4
  and Metal5, where the top's grid has none, and the top may not put power on
  Metal5.
- A trunk wire with its spacing takes 0.40 + 2 x 1.05 = 2.50 um, about five
  Metal4 tracks. The spine has about 330 Metal4 tracks between the halos
  (158.88 um), and only a few trunk runs stand side by side in it.

The rule addresses neighbours on the trunk's own layer. Wires that cross a
trunk wire on the layer above or below are not kept off by it.

Global routing keeps the clock's nets that reach no register or macro on
Metal4 to TopMetal1, and the router takes the trunk's nets ahead of all
others (``flow/top12/route.tcl``). The trunk stage lists its nets in
``reports/trunk_nets.txt`` of the build, and ``make clock-coupling`` gives
their coupling from the nominal SPEF. The run record (``runs/base_1.2.rst``)
gives the routed lengths and the coupling.

Arrivals at the taps
~~~~~~~~~~~~~~~~~~~~

The partition's registers must line up with the top's registers that meet
them across its ports. With ``T`` the mean arrival of those top registers and
``I`` the partition's insertion delay from the table above, the partition's
``clk`` pin must see the clock at ``T - I``. Those top registers hang on the
same register taps as the rest, so ``T`` stays near the mean arrival of all top
registers, whose target is at most 1.70 ns at slow. At slow and with at most
0.17 ns of slew at the pin, the partition pins must therefore see the clock no
later than 1.70 - 1.02 = 0.68 ns.

.. list-table:: Arrival that each tap must give, slow corner
   :header-rows: 1

   * - Tap
     - Sinks
     - Arrival
   * - ``path0`` to ``path3``
     - the partitions' ``clk`` pins
     - ``T - I``, at most 0.68 ns, the same at all four
   * - ``registers0`` to ``registers3``
     - the top's registers, through the trees below them
     - ``T`` at the registers, at most 1.70 ns
   * - ``gates``
     - the register file's clock gates
     - ``T`` at the registers behind the gates
   * - ``sram0`` to ``sram3``
     - ``A_CLK`` and ``B_CLK`` of each delay-line SRAM
     - ``T``, with a slew of at most 0.2 ns
   * - ``aclk``
     - the AXI clock gate
     - no later than ``T`` at the AXI registers

The AXI registers are met by no partition, and the AXI port budgets count from
``aclk``'s own mean arrival. The gate and the tree behind it take about half a
nanosecond, so the ``aclk`` tap is driven by ``delay1`` beside the top hub
rather than from it. The register file's gates come a level ahead of their
registers in the same way, so the ``gates`` tap leaves the top hub beside the
region hubs, a level ahead of the register taps.

Trees below the taps
~~~~~~~~~~~~~~~~~~~~

After placement each register on the port's net moves to the nearest register
tap, and each register-file clock gate to the ``gates`` tap. The tree builder
then builds one tree for each register tap's net, for the ``gates`` tap's net
and for each clock gate's output, with a maximum slew of 0.2 ns, a skew bound of
0.05 ns, clusters of eight sinks and ``sg13g2_buf_16`` at each root. It does not
touch the trunk.

Post-route trim
~~~~~~~~~~~~~~~

The placement estimates miss the routed clock by tens of picoseconds, and the
routed top has come earlier against the partitions than the clock stage
estimated. After detailed routing, on the extracted parasitics, the final
stage (``flow/top12/eco.tcl``) trims the top's side toward the partitions'
registers, at the mean of their view's earliest and latest, which the trim does
not move. In order:

- each register tap and the ``gates`` tap, ``buf_16`` to ``buf_2``, so that
  its registers that meet the partitions come nearest the partitions' registers;
- the last stage ahead of each SRAM tap, ``buf_16`` to ``buf_1``, toward the
  same arrival;
- each leaf of the tree that drives top registers meeting the partitions, where
  its registers stand more than 15 ps off, in its own family (an inverter stays
  an inverter), strengths 16 to 2.

A trimmed trunk stage moves off its fixed place only as far as legalizing its
new size asks. The partition taps keep the sizes of the clock stage. The
partition is judged through its view's clock tree path, which follows the slew
at the pin, and a tap sized on a routed net changed that slew by more than the
view tracks (a trial moved the partitions 75 ps where the view said 43). The
repairs of the final stage (slew and load, then setup and hold) follow the
trim. The run record gives every clock figure before and after the trim.

Targets
~~~~~~~

Measured flat with SPEF by the project's own scripts (``make clock-figures
TOP_BUILD=build/top12/jtr_top``), in mode ``func``, in all four placements:

- the mean clock arrival at the top's registers is at most 1.70 ns at slow;
- the interface skew at each partition is at most 100 ps at slow and at fast,
  and the limit of the specification stays 150 ps;
- the slew at the SRAM clock pins is at most 0.2 ns.

``make clock-figures-record CLOCK_STAGE=9_route`` gives the same figures
before the trim, as a table without the targets.

The interface skew pairs each register behind a partition port with every top
register that it meets, each at the mean of its early and late arrival. Two
spreads add to the offset between the two sides' means. One is the spread of
the partition's own registers behind its ports, which the partition's layout
fixes. The other is that of the top's trees, which the tree builder holds
within 0.05 ns. The clock stage balances the two means to within 25 ps on
estimates, and the trim brings the top's side to the partitions' registers on
the routed layout.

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

The partition's registers (pin latency plus the partition's own insertion delay
from its timing view) must line up with the top's registers, so each
partition's clock pin gets the clock earlier than the top's registers. In
release 1.0 the tree builder gave each partition pin an early branch of the
top's tree. From release 1.2 the planned clock trunk does (see Clocking). Skew
at the partition interfaces is at most 150 ps, measured flat.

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

Loop hold ECO (release 1.3)
---------------------------

Release 1.3 adds ``CTRL.HOLD`` (see the interface note, Loop hold) to the
routed 1.2 top as a metal-only change: no cell is added, removed, moved or
resized, and the function is made from the spare clusters that 1.2 placed.

We compared the synthesis of the patched RTL with the routed 1.2 netlist by
simulating both on 16,384 random patterns, with every register output, input
port and macro output free and ``scan_en`` and ``test_mode`` low
(``scripts/eco_table.py``, ``make top13-plan``). The next state differs for
the 128 integrator bits, the 64 step bits and the step valid of the loop
filter, and the patched netlist adds the ``HOLD`` register. Bit 1 of the
register file's read data (``ack_rdata[1]``) changes too, but only for a top
read of address 0 with ``HOLD`` set, which random patterns do not reach; it is
taken from the RTL and left to the equivalence proof. The smallest logic that
covers these differences is:

- the ``HOLD`` register, a spare scan flop, with a spare mux as its write
  enable. The mux's select is the 1.2 net that is low at a ``CTRL`` write
  (``_18434_``, the complement of the write decode), so no new decode is needed;
- a spare mux at the root of the loop filter's update, ``u_decouple.ea_valid``.
  Its ``A1`` stays on its tie, so it passes ``ea_valid`` while ``HOLD`` is 0 and
  0 while it is 1. Every load of ``ea_valid`` but the next scan flop's scan
  input moves to its output, so the integrators, the steps, the step valid and
  with it the phase tracker all stop together;
- a spare NAND, NOR and mux at the data pin of ``ack_rdata[1]``. The NAND and NOR
  form the load of a top read at index 0 from the 1.2 decode nets (top space,
  index 0, and the complement of the top load), and the mux then takes ``HOLD``
  in place of the 1.2 logic, which gives 0 for that read.

Each function takes the nearest cluster that still holds its cells, and each
1.2 signal the copy (the net or one of its buffers) nearest to the spare pin
with room for one more load under the library's fanout limit of 8. The new
register takes its clock from the leaf of ``u_regfile.run``, its reset from the
synchronized configuration reset, and follows ``u_regfile.run`` in its scan
chain, with the scan enable of that register's net. The edit list is
``flow/top13/edits.txt``; applied to the 1.2 netlist it gives the patched
synthesis's next state for every register on the same patterns. Six of the 527
spare cells in three clusters are used, so the 1.2 spare plan held this change
with room to spare.

.. include:: eco2_table.rst

The new net ``eco2_hold`` is the longest, about 600 um from cluster 14 to
clusters 12 and 17 and the next scan flop. If its slew at the slow corner or a
hold check of the new connections misses, the fix is the spare buffer of the
nearest cluster and routing, never a new cell.

**Layers.** The spare pins and ties are on Metal1, and the new nets run up to
250 um along the spine, where the 1.2 router used Metal2 to Metal5. The
detailed router also moves neighbouring wires where the new ones pass. The ECO
may therefore change Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1,
TopVia2 and TopMetal2 carry the supply grid and must not change, and the base
layers (every cell and fill cell in its 1.2 place) stay as they are. The
``[frozen]`` table of ``signoff/jtr_top_13.toml`` holds both, so sign-off proves
that only those nine masks can differ.

**Targets.** Cells added, removed, moved and resized are 0. The edits change
the pins of 21 nets (6 new). Each is routed again, and we allow the detailed
router ten neighbours for each that it rips up and routes again where the new
wires pass, so at most 21 x 11 = 231 nets are rerouted. The clock targets of
release 1.2 (Clocking) hold for the ECO'd top and are measured on it, flat with
SPEF, since the router may move wires beside the trunk: interface skew at most
100 ps and mean arrival at the top's registers at most 1.70 ns at slow.

Speed grade 146.3 MHz
---------------------

Release 2.0 is a faster grade of the same block: ``clk`` at 6.835 ns (the
133 MHz period divided by 1.1) and ``aclk`` at 13.670 ns, scan shift at 25 MHz
as before. Ports, register map, pin positions and order, outline, partition
placements and every latency stay those of release 1.3, TAPS stays 2 and the
SRAMs are the same. The same layouts must also meet 7.518 ns, so 2.0 replaces
1.3 in both grades. Both levels are laid out again from their floorplans. The
probe before any RTL change is in ``runs/grade_146_probe.rst``.

Retiming at fixed latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The probe leaves two units of the partition short. Both are logic-limited (32
to 36 cells, under 0.1 ns of wire), so they are retimed in the RTL. Each stage
added to a path comes out of another stage of the same path, and the pipeline
tables above stay as they are.

.. list-table:: Units retimed for 6.835 ns (probe figures at slow)
   :header-rows: 1

   * - Unit and path
     - Probe slack (ns)
     - Boundary that moves
     - Stage that gives time
     - Stage that takes it
   * - Equalizer, ``u`` and ``weight`` into ``real_*`` and ``imag_*``
     - -0.342 after repair, -1.510 placed, -0.406 flat on the routed 1.3 top
     - Each half sum is summed as two partial sums (antennas 0 and 1,
       antennas 2 and 3), registered from bit 10 up beside one sum of their
       low ten bits, so the sum's last adder level moves behind the half-sum
       registers. The saturation moves behind ``y_round``.
     - multiply-add (both halves)
     - round, which adds the four partial sums with the bias (+0.636 ns placed
       with repair before the change, build of 5e44e70), and the output stage,
       which had no logic
   * - Farrow, stages 1 to 3
     - stage 3 -0.360 after repair; flat on the routed 1.3 top ``mu`` into
       stage 1 -0.098, stages 2 and 3 within 6 ps
     - The cubic coefficients (a3, a2, a1 and p0) move from stage 1 into the
       input register's load, from the window's I half in the load cycle and
       from the Q samples held at the load in the next. Stages 1 and 2 then add
       their coefficient inside the product. Stage 3 keeps its boundary.
     - stages 1 and 2
     - the input register's load cycle, where the points are already known

The equalizer adds 64 register bits a path (each half sum as 2 x 14 high bits
and 11 low bits against 26, and ``y_round`` at 2 x 16 bits against 2 x 10). A
first form that registered both partial sums whole (4 x 2 x 24 bits, 100 bits
more) and a Farrow load cycle with two coefficient blocks took the partition to
55.25% at the start of placement, against 52% (see Start utilization). Every term
of Farrow stage 3 but the ``p0`` term depends on ``h1``, stage 2's own result,
so stage 3 can give little to stage 2; for the I half the points are only
chosen in the load cycle itself. A unit that cannot be retimed at fixed latency
is recorded with its figures, and no latency changes.

Each retimed unit is proved equal to its 1.3 form at its ports, cycle for
cycle from reset (``make retimed-equivalence``, the 1.3 source from the fold
commit). The equivalence checker with free registers gave no answer on either
unit, so formal property checking on a miter of the two RTL forms stands in
(``formal/retimed/README.rst``). The locked
bench runs at ``+period_ns=6.835`` and at 7.518. The planted faults must still
apply to the retimed RTL.

The top is not retimed. With ideal clocks repair met it with +0.389 ns, but
flat on the routed 1.3 top ``kp`` into ``step`` fails by -0.296 ns, ``ea`` into
``step`` by -0.122 ns and the phase tracker by -0.051 ns, which is the clock
skew between register taps that ``runs/setup_1.2.rst`` found. The clock stage
below keeps each loop under one tap.

Start utilization
~~~~~~~~~~~~~~~~~

The outline is kept, so the retiming must fit the 52% (within one point) that
the floorplan was sized for. Release 1.3 started at 51.71% (its release run).
The first 2.0 build started at 55.25%: the equalizer's partial sums (100 register bits), the
Farrow load cycle's second coefficient block (I and Q computed side by side),
the multiplexers of the ungated port registers and the tighter clock each took
2,500 to 7,500 um2 (synthesis figures in ``runs/grade_146.rst``, Start
utilization). The partition now:

- computes the Farrow coefficients with one block, from the window's I half in
  the load cycle and from the Q samples held at the load in the next cycle (the
  history takes slots only at even reads, so loads are never in consecutive
  cycles, which the unit asserts);
- keeps each equalizer half sum as its partial sums' high bits and one sum of
  their low ten bits (36 register bits less);
- gates the equalizer's second tap word, which does not meet the port, and lets
  up to eight register bits share a clock gate;
- synthesizes at high effort.

Placed timing
~~~~~~~~~~~~~

Before detailed routing, the slow setup slack after the clock tree and global
routing must lie within about 5% of the period (-0.34 ns) at both levels, with
scan, clock gates, OCV and uncertainty in, and global routing must show no
overflow. The flow's ``8_grt`` summary gives both.

Partition budget
~~~~~~~~~~~~~~~~

The partition's data ports are registered next to their pins. Outputs and the
west samples keep 5.5 ns outside, which leaves 6.835 - 5.5 = 1.335 ns inside,
1.115 ns after uncertainty. The inputs that come from registers of the top or
of another partition get 4.5 ns outside, so 2.335 ns inside:

- the resets ``rst_n`` and ``cfg_rst_n``, from the top's synchronizers through
  a buffer tree to every register of the partition (1.2 ns of tree in the
  probe);
- the exchange inputs ``xi_iq`` and ``xi_valid``, whose four valids are ANDed
  into the equalizer's start;
- the phase update and the configuration bus, whose enables (``phase_valid``,
  ``cfg_we``) select the input registers' multiplexers once those registers
  have no clock gate (see Clock stage).

Between two partitions the top's share is the receiving input budget less what
the sender keeps inside and the uncertainty: 4.5 - 1.335 - 0.22 = 2.945 ns at
6.835 ns, and 4.5 - 2.018 - 0.22 = 2.262 ns at 7.518 ns, which binds. The 1.3
top's longest exchange route was 1.675 ns. The flat checker derives the limit
from the grade's period. For the top's side of the registered inputs, the
sending register's clock-to-output and its route must arrive within 4.5 ns in
both grades. The phase update leaves a top register for the partitions' input
registers, and the detector's outputs (``ted`` and the stream) leave the
partitions' output registers for top registers. Flat timing gives the slack of
every bus in each placement (``runs/boundary_2.0.rst``, from ``make
boundary-record``), and *Bus plan* each bus's route from the routed 2.0 top.

Clock stage
~~~~~~~~~~~

The trunk and its taps stay as planned for 1.2. The changes follow
``runs/setup_1.2.rst``, where clock skew between taps took 175 ps off the worst
top path, and the probe:

- the registers of one loop (``u_loop_filter.integral[a]``, the loop's bits of
  ``step``) and its gains (the loop's bits of ``u_regfile.kp`` and ``ki``) go to
  one register tap, the one nearest their mean place after global placement,
  which the spare stage writes to ``loop_taps.txt``, in place of each
  register's nearest tap;
- no register tap is smaller than ``sg13g2_buf_4``. A tap whose registers
  still come more than 50 ps early gets a delay stage ahead of it, which may be
  as small as ``buf_1``;
- the post-route trim balances every register of a tap and every leaf below
  the register taps, not only those that meet a partition;
- in the partition, the registers next to the ports keep their enables as
  multiplexers, since behind a clock gate of their own they came up to 150 ps
  early, and the leaves of those registers are sized toward their mean.

The phase tracker takes the steps of all four loops and returns each antenna's
lower-end flag to its integrator, so its paths cross taps whatever tap it
gets; the flat run names the cross-tap paths that remain. The 1.2 targets
hold: interface skew at most 100 ps at every partition, and a mean arrival at
the top's registers of at most 1.70 ns at slow, both flat with SPEF (``make
clock-figures``). Hold at fast in both modes, hold into each SRAM
pin and the paths between ``aclk`` and ``clk`` are timed flat at both grades
(``make flat-timing`` and ``GRADE=133``).

Spare cells
~~~~~~~~~~~

The new top keeps the 1.2 spare plan: clusters of 17 cells, 1.5 to 2.5% of the
top's cells, every top register within 200 um of a complete cluster, and every
likely region denser than the rest. The 1.3 change took a NAND, a NOR and the
mux of one cluster, a flop and the mux of another and the mux of a third, and
every cluster holds one mux. After it, 39 loop filter registers were more than
200 um from a complete cluster. So every register of the loop filter must now
lie within 200 um of at least three complete clusters, room for a second
change of the same kind. The clusters go in after global placement, round the
placed registers, in 160 um of each loop filter register for this rule, since
detailed placement still moves cells. ``make spare-cells`` checks every rule on
the routed top, the loop rule included.

Configurations
~~~~~~~~~~~~~~

The constraints take 6.835 ns unless ``CLK_PERIOD`` names 7.518 ns, and the AXI
clock and the reset bounds follow. ``jtr_path_146`` and ``jtr_top_146`` include
the locked 146.3 MHz limits; ``jtr_path`` and ``jtr_top`` include the 133 MHz
ones and set ``CLK_PERIOD`` in their modes. All four read the same layouts and
share everything else (``signoff/parts``). The top's ``levels`` check reads the
partition's run of the same grade. Flat timing runs at both grades.
