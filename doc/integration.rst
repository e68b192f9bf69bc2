Integration notes
=================

We deliver ``jtr_top`` to the chip as a hard block in IHP SG13G2. It is a
rectangle of 2,661.12 x 1,663.20 um with signal pins on all four edges, one
supply domain (``VDD``, ``VSS``) on TopMetal2 straps, one clock input ``clk``
at 6.835 ns (146.3 MHz) or 7.518 ns (133 MHz) and an AXI clock made inside from
``clk`` and ``aclk_en``. The four
path partitions (``u_path0`` to ``u_path3``) and the four delay-line SRAMs are
inside it. The behaviour at the ports is specified in *Interface and
behaviour*, and the routes between the partitions and the top in *Bus plan*.

The sections after the release notes give the figures of release 2.5's
layouts, those of commit 4f84e57, from the whole sign-off ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout of 4f84e57 with an empty build
folder and ``HOME`` that README Status describes, unless another run is
named. Where a sentence names release 2.3's run of record (1e3a317), its
figure was not read again on 2.5's layouts. Sign-off figures are
those of the four configurations of the run of record, at 146.3 MHz with the
133 MHz figure beside it where the two differ. Flat, clock, boundary and spare-cell figures come from the own checks
that the same run made on the same layouts (``make flat-timing`` at both
grades, ``make boundary-record``, ``make clock-figures``, ``make check-views``,
``make spare-cells``). Pins, layers and wire crossings are read from the routed
top DEF (``build/jtr_top/final.def``) and the partition's abstract
(``build/jtr_path/views/jtr_path.lef``) of that build. A figure that the run
did not give is marked as release 2.0's. The release sections say what each
release changed for the chip.

Release 2.5
-----------

Release 2.5 mends two faults of the timing loops at the lower end of the
phase tracker's range. Under 2.4 an antenna that had not locked and that the
end stopped on the reference's symbol, while a locked antenna lay at zero or
above, was never moved, and its stream reached the east port a symbol off
the others for good; and with a slow transmitter a push count left from
earlier pushes lifted all four antennas once as the first of them locked, so
a stream that had just locked dropped a symbol. Only the top was laid out
again; the partition's layout, abstract, views and netlist are 2.2's. For the
chip:

- ports, pin shapes, pin positions and pin order, the outline, the four
  partition placements, the SRAM places, the port budgets, the grades and
  the register map with every reset value are those of 2.4
  (``make check-floorplan-1.3``);
- the lower end stops an antenna on its push count only while the antenna
  lies at the end, and rule 3 moves an antenna that has not locked and that
  the end stops up one symbol also when a locked antenna lies at zero or
  above (*Interface and behaviour*, section *Processing*, Phase tracker). In
  the reference model's trials no stream with its lock flag set stepped
  while the four lay on one symbol with none at the lower end, in any of 490
  signals, and every kind settled as under 2.4 or better
  (``runs/loop_trials_2.5.rst``). An antenna that the end moves can still
  wander for thousands of symbols before it locks;
- latencies, throughput and the AXI behaviour are those of 2.4. Sign-off's
  bench gave 22 cycles from sample to symbol and 10 from decision to phase
  at both grades;
- the top has the same 1,387 registers and 21,226 logic cells. Its mean
  clock arrival on ``clk`` is 1.551 ns at the slow corner in sign-off (1.621
  ns in 2.4), 1.030 ns typical and 0.731 ns fast, and on ``aclk`` 1.374,
  0.928 and 0.658 ns (Clocks). The interface skew is at most 46 ps at the
  slow corner and 26 ps at the fast one, flat;
- only the top was laid out again, so its GDS layers, abstract, netlist,
  SPEFs, resolved SDCs and flat timing reports change. ``make handoff``
  built the 33 files of ``runs/handoff_manifest_2.5.txt`` and ``make
  compare-manifests`` passed against ``runs/handoff_manifest_2.4.txt`` with
  the partition's eleven files and the top's two constraint files the same
  byte for byte;
- the routed top is proved equal to the RTL at its outputs and at the
  partitions' and SRAMs' pins with free registers, as in 2.4.

Release 2.4
-----------

Release 2.4 mends the timing loops so that an antenna that wanders to the
lower end of its tracker, with its lock point further below the range than
the detector's pull-in, is brought to the symbol on which it locks. Under
2.3 such an antenna stayed at the end for good, and its stream reached the
east port a symbol off the others, or on their symbol, with most decisions
wrong. Only the top was laid out again; the partition's layout, abstract,
views and netlist are 2.2's. For the chip:

- ports, pin shapes, pin positions and pin order, the outline, the four
  partition placements, the SRAM places, the port budgets, the grades and
  the register map with every reset value are those of 2.3
  (``make check-floorplan-1.3``);
- the phase tracker keeps, beside its count of pushes below the lower end in
  a row, a count of those since the antenna last lay half a sample above the
  end, and the end stops an antenna at 16 in a row or 512 in all (*Interface
  and behaviour*, section *Processing*, Phase tracker). In the reference
  model's trials antennas 0.9 to 1.2 and 0.7 to 1.2 samples late ended on
  one symbol and locked in 24 of 24 signals each (20 and 19 under 2.3), and
  every other kind as under 2.3 (``runs/loop_trials_2.4.rst``). The count
  moves an antenna thousands of symbols after the preamble, and in 2 of 40
  slowly drifting signals it lifted all four streams by one symbol once
  while only one antenna had locked;
- latencies, throughput and the AXI behaviour are those of 2.3. Sign-off's
  bench gave 22 cycles from sample to symbol and 10 from decision to phase
  at both grades;
- the top has 40 more registers (the four push counts), 1,387 in all, and
  21,074 logic cells, so each top scan chain has 859 or 860 flops (Test).
  Its mean clock arrival on ``clk`` is 1.621 ns at the slow corner in
  sign-off (1.589 ns in 2.3), 1.064 ns typical and 0.751 ns fast, and on
  ``aclk`` 1.437, 0.958 and 0.672 ns (Clocks). The top's ECO now sizes the
  delay-line SRAMs' clock chains as well, and the interface skew is at most
  51 ps at the slow corner (91 ps in 2.3) and 28 ps at the fast one, flat;
- only the top was laid out again, so its GDS layers, abstract, netlist,
  SPEFs, resolved SDCs and flat timing reports change. ``make handoff``
  built the 33 files of ``runs/handoff_manifest_2.4.txt`` and ``make
  compare-manifests`` passed against ``runs/handoff_manifest_2.3.txt`` with
  the partition's eleven files and the top's two constraint files the same
  byte for byte;
- the routed top is proved equal to the RTL at its outputs and at the
  partitions' and SRAMs' pins with free registers, as in 2.3.

Release 2.3
-----------

Release 2.3 mends the timing loops so that a stream whose loop has locked keeps
its symbols. Under 2.2, noise at a lock point near an end of the tracker's
range made all four streams lose a symbol every few tens of thousands of
symbols, and locked antennas were moved after one that was still acquiring.
Only the top was laid out again; the partition's layout, abstract, views and
netlist are 2.2's. For the chip:

- ports, pin shapes, pin positions and pin order, the outline, the four
  partition placements and the SRAM places are those of 2.2 and earlier
  (``make check-floorplan-1.3`` in the run of record). The port budgets, the
  grades and the register map with every reset value are those of 2.2;
- each loop filter keeps an error level, the mean magnitude of its error over
  about 256 updates, and counts as locked below 11 LSB (unlocked above 15).
  The phase tracker takes the antenna that has stayed locked longest as its
  reference and brings only locked antennas onto its symbol; an antenna that
  has not locked moves only when an end of the range stops it. The skip waits
  until the locked antennas on the reference's symbol lie a quarter sample
  past +1 sample (*Interface and behaviour*, section *Processing*). Neither
  the level nor the flag is in a register;
- in the reference model's trials no locked stream lost a symbol with the
  lock points at an end of the range and noise, and with one antenna still
  acquiring every stream locked and none was moved more than once
  (``runs/loop_trials_2.3.rst``). With 0.9 to 1.2 samples of delay, one
  antenna stayed unlocked a symbol apart in 4 of 24 signals, which release
  2.4 mends;
- latencies, throughput and the AXI behaviour are those of 2.2. Sign-off's
  bench gave 22 cycles from sample to symbol and 10 from decision to phase
  at both grades;
- the top has 71 more registers than 2.2 (the four error levels, lock flags
  and the reference), 1,347 in all, and 21,095 logic cells, so each of the
  eight top scan chains now has 854 or 855 flops (Test). Its mean clock
  arrival on ``clk``, from which the port budgets count, is 1.589 ns at the
  slow corner in sign-off (1.508 ns in 2.2), 1.045 ns typical and 0.741 ns
  fast, and on ``aclk`` 1.346, 0.905 and 0.644 ns (Clocks). The interface
  skew is at most 91 ps at the slow corner (46 ps in 2.2) and 38 ps at the
  fast one, flat;
- only the top was laid out again, so its GDS layers, abstract, netlist,
  SPEFs, resolved SDCs and flat timing reports change. In the same checkout,
  after the run of record, ``make handoff`` built the 33 files of
  ``runs/handoff_manifest_2.3.txt`` and ``make compare-manifests`` passed
  against ``runs/handoff_manifest_2.2.txt`` with the partition's eleven files
  and the top's two constraint files the same byte for byte;
- the routed top is proved equal to the RTL at its outputs and at the
  partitions' and SRAMs' pins with free registers. Four registers (bit 13 of
  each error level, which resets to 1) hold their complement, since the kit
  has no plain flip-flop with a set, and the proof that pairs every register
  gives no answer on them (README, Open points).

Release 2.2 is rebuilt from its own commit, 861af07 (README, Releases).

Release 2.2
-----------

Release 2.2 mends the timing loops so that the four antennas settle on one
symbol, which 2.1's loops did not ensure when the antennas' delays lay about
one sample late or acquisition carried one loop past a midpoint. Only the
top was laid out again; the partition's layout, abstract, views and netlist
are 2.1's. For the chip:

- ports, pin shapes, pin positions and pin order, the outline, the four
  partition placements and the SRAM places are those of 2.1, 2.0 and 1.3
  (``make check-floorplan-1.3`` in the run of record). The port budgets, the
  grades and the register map with every reset value are those of 2.1;
- before each loop update the phase tracker moves an antenna that lies more
  than half a symbol from the anchor (the first antenna between 0 and 4095)
  one symbol towards it, and without an anchor it brings the antennas on two
  symbols to one. At the lower end the loop filter keeps the integrator,
  which software reads at ``LOOP_INTEGRAL[a]``, at zero or above (*Interface
  and behaviour*, section *Processing*). A stream whose antenna is moved drops
  or repeats one symbol at that moment, during acquisition. In the reference
  model's trials every signal of the kinds that split under 2.1 ended on one
  symbol and locked (``runs/loop_trials_2.2.rst``);
- acquisition from an arbitrary delay needs the corner-point preamble, as
  the specification now says once (section *Processing*, Acquisition).
  Without one, at 500 ppm, the model's loops locked 28 of 40 signals within
  8,000 cycles against 35 with 2.1's;
- latencies, throughput and the AXI behaviour are those of 2.1. Sign-off's
  bench gave 22 cycles from sample to symbol and 10 from decision to phase
  at both grades;
- the top has 20 more registers, the tracker's four counts, 1,276 in all, so
  each of the eight top scan chains now has 846 flops (Test). Its mean clock
  arrival on ``clk``, from which the port budgets count, is 1.508 ns at the
  slow corner in sign-off (1.555 ns in 2.1), 0.988 ns typical and 0.696 ns
  fast, and on ``aclk`` 1.262, 0.849 and 0.603 ns (Clocks). The interface
  skew is at most 46 ps at the slow corner and 29 ps at the fast one, flat;
- only the top was laid out again, so its GDS layers, abstract, netlist,
  SPEFs, resolved SDCs and flat timing reports change. In the same checkout,
  after the run of record, ``make handoff`` built the 33 files of
  ``runs/handoff_manifest_2.2.txt`` and ``make compare-manifests`` passed
  against ``runs/handoff_manifest_2.1.txt`` with the partition's eleven files
  (abstract, Liberty, netlist, SPEFs, SDCs and ``check_lef``) and the top's
  two constraint files the same byte for byte;
- the 34 spare-cell clusters were placed again on the new placement (Spare
  cells). No spare cell is in use.

Release 2.1 is rebuilt from its own commit, 5d1dbfe (README, Releases).

Release 2.1
-----------

Release 2.1 mends the timing loops at the ends of the phase tracker and
changes the way the core reset reaches the datapath. It keeps the two grades
of 2.0, 146.3 MHz and 133 MHz on one layout, and both levels were laid out
again from the new RTL. For the chip:

- ports, pin shapes, pin positions and pin order, the outline, the four
  partition placements and the SRAM places are those of 2.0 and 1.3 (``make
  check-floorplan-1.3`` in the run of record). The port budgets, the grades and
  the register map with every reset value are those of 2.0;
- the loop filter holds the integrator of an antenna while the phase tracker
  keeps that antenna at -4096 and its error is negative, so the integrator,
  which software reads at ``LOOP_INTEGRAL[a]``, no longer winds up at the
  lower end. The tracker skips when all four antennas have reached 4096, as
  before, and also when any one reaches 8191. At a skip only the antennas at
  4096 or above move back one symbol, and those below keep their phase and so
  move on one symbol (*Interface and behaviour*, section *Processing*). A
  transmitter slower than two samples a symbol therefore no longer leaves the
  loops stuck at the tracker's ends. In the reference model's trials all 24
  signals locked, against 10 with the 2.0 loop (``runs/loop_trials_2.1.rst``);
- ``rst_n`` takes every ``str*_valid`` and ``str*_frame`` low at once, and the
  rest of the core only at ``clk`` edges. West samples captured at the edge
  that first samples ``rst_n`` low and at the next still act, ``clk`` must run
  while ``rst_n`` is low, and a pulse that no edge samples still restarts the
  core (Resets);
- a word that a flush or the core reset keeps from the east port takes no
  slip, so ``FRAME_SLIP`` counts off only words that leave the block. The word
  that a restart's flush would register at its first edge is not registered.
  ``STATUS.CLAMP``, ``PATH_STATUS``, the ``LOOP_INTEGRAL`` readback and the
  slip count take datapath state only while the datapath reset is high, and a
  dropped west sample sets no ``PATH_STATUS`` bit;
- the specification now gives the edges at which writes of ``COEF``,
  ``DMAT``, ``KP``, ``KI``, ``FRAME_LEN`` and ``FRAME_SLIP`` take effect, at
  which reads of top and path registers are sampled, at which status bits are
  set and cleared, and at which the flush of a restart or of the AXI reset
  starts. It also gives the readback of unused bits (0) and of ``PATH_OFFSET``
  255 (255), the first sample after a restart that meets the end of a core
  reset, and the 2 cycles that each slot dropped by a skip adds to the latency
  (*Interface and behaviour*, sections *Clocks and resets*, *Registers*,
  *AXI timing* and *Timing*). Sign-off's bench gave 22 cycles from sample to
  symbol and 10 from decision to phase at both grades, as in 2.0;
- the top's registers keep their enables as multiplexers, as in 2.0, so
  ``u_aclk_gate`` remains the top's only clock gate. The core reset and the
  slip add nine registers to the top, 1,256 in all, and each of its eight
  scan segments is now 157 flops long, so chains 0, 2, 4 and 6 have 844 flops
  and chains 1, 3, 5 and 7 have 843 (Test);
- both levels were laid out again, so every layer of the GDS changes. The
  build of the run of record differs from the 2.0 hand-off's manifest
  (``runs/handoff_manifest_2.0_top_abstract.txt``) in every file that the
  layouts give: the GDS, the partition's abstract, Liberty, netlist and SPEF,
  the top's abstract, netlist and SPEF, the flat timing reports and the
  reports of ``check-lef``, ``check-lef-top`` and ``bus-routes``. The
  resolved SDCs are written anew from the layouts by ``make handoff``. The
  constraints as the project keeps them are those of 2.0:
  ``jtr_path_func.sdc``, ``jtr_path_shift.sdc`` and ``jtr_top_shift.sdc``
  byte for byte, and ``jtr_top_func.sdc`` but for the comment on ``rst_n``;
- the clock reaches the top's registers later. The mean arrival on ``clk``,
  from which the port budgets count, is 1.555 ns at the slow corner (1.474 ns
  in 2.0), 1.038 ns typical and 0.741 ns fast, and on ``aclk`` 1.280, 0.855
  and 0.603 ns, so the chip's tree must take the new insertion delay
  (Clocks). The interface skew is at most 46 ps at the slow corner and 53 ps
  at the fast one, flat;
- the 34 spare-cell clusters were placed again on the new placement, with
  the loop filter's room sought within 185 um (Spare cells). No spare cell is
  in use.

Sign-off gained ``make reset-crossings``, which reads both synthesized
netlists and passed in the run of record (Resets). ``make fold-compare`` holds
for release 2.0's tree alone and is no longer part of ``make signoff``. In the
same checkout, after the run, ``make handoff`` built the 33 files of
``runs/handoff_manifest_2.1.txt`` and ``make compare-manifests`` passed against
``runs/handoff_manifest_2.0_top_abstract.txt``, with every file taken as
rebuilt. Release 2.0 is rebuilt from its own commit, 28cf747 (README,
Releases).

Release 2.0
-----------

Release 2.0 was a faster grade of the 1.3 block: ``clk`` at 6.835 ns
(146.3 MHz) and ``aclk`` at 13.670 ns, scan shift at 40 ns as before. One
layout served both grades, and the same hand-off was signed off at 7.518 ns as
well, so 2.0 replaced 1.3 in both. For the chip:

- ports, pin shapes, pin positions and pin order, the outline and the four
  partition placements were those of 1.3 (the top's floorplan placed every pin
  from ``flow/jtr_top/pins.txt``, byte for byte the pin list of the 1.3 top,
  and ``make check-floorplan-1.3`` compared pins, outline and placements with
  the 1.3 floorplan made again from its own commit);
- the register map, every register's function and reset value, and every
  latency were those of 1.3, cycle for cycle, as the locked testbench showed
  at both periods (sample to symbol 22 cycles at the oldest base, decision to
  phase 10);
- both levels were laid out again, so every layer of the GDS changed, base
  layers, Metal1 to TopMetal2 and the vias. The merged GDS, the partition's
  abstract, Liberty, netlist and SPEF, the top's netlist and SPEF and the
  function mode's constraints of both levels differed from 1.3's, and so did
  the resolved shift-mode SDC (its reference register became
  ``u_loop_filter.step[41]``) and the reports of ``check-lef`` and
  ``bus-routes``. Only the shift mode's SDC of both levels, as the project
  keeps them, was byte for byte that of 1.3. The one resolved function-mode
  SDC and the flat timing reports of 1.3 were replaced by one set for each
  grade;
- the constraints of each level took the 146.3 MHz period by default and the
  133 MHz one when ``CLK_PERIOD`` was set to 7.518 before they were read. The
  AXI clock and the reset bounds followed the period, and the port budgets
  stayed in ns and counted from the same reference registers at both grades.
  The hand-off carried the function mode's resolved constraints for each
  grade, ``sdc/jtr_top_func_resolved_146.sdc`` and ``_133.sdc``, and the shift
  mode's once;
- the flat timing reports came for each grade, ``timing/flat_146_*.rpt`` and
  ``timing/flat_133_*.rpt``;
- the partition budget changed inside the block only: inputs that come from
  registers of the top or of another partition had 4.5 ns outside in place of
  5.5 ns (*Bus plan*). The top's port budgets were unchanged;
- the partition's clock pin drove one buffer beside it, which carried the
  clock the 900 um to the tree's root, so the pin's load was that buffer's and
  its timing views agreed with flat timing to 0.1 ps at the clock pin (``make
  check-views``, build of 58dc7e4). Inside the partition the clock arrived
  1.04 ns after its pin at the slow corner and 0.42 ns at the fast corner, and
  the top's registers 1.41 ns after ``clk`` at the slow corner (``make
  clock-figures``, same build);
- the top gained a last layout stage that repairs hold in the shift mode, with
  buffers on the AXI outputs, since in shift the AXI registers take ``clk``
  ahead of the mean arrival that the port budgets count from.

At the release ``make compare-manifests`` compared the 2.0 hand-off's manifest
with 1.3's and listed every file that differed or was added for a grade
(``runs/release_2.0.rst``). Release 1.3 is rebuilt from its own commit
(README, Releases).

The top's abstract
~~~~~~~~~~~~~~~~~~

After the release the hand-off gained the abstract of the routed top,
``lef/jtr_top.lef``, and its check, ``checks/check_lef_top.txt``, written from
the same layouts (``make handoff``, ``make check-lef-top``). The 2.0 abstract
was a ``CLASS BLOCK`` macro of the die's size with the 348 signal pins and the
``VDD`` and ``VSS`` pins, whose shapes were the 34 TopMetal2 straps of each
net. It obstructed Metal1 to TopMetal1 over the whole outline and left
TopMetal2 open but for the supply pins, so that the chip could route over the
block on TopMetal2 between the straps (Layers over the block). The 332 signal
pins that reach a cell carried the antenna figures of the wiring behind them
(``ANTENNAGATEAREA`` on 163 inputs, ``ANTENNADIFFAREA`` on all 169 outputs,
``ANTENNAPARTIALMETALAREA`` and the rest), for the chip's antenna check at the
block's edge; the 16 inputs that the block does not read (``s_axi_araddr`` and
``s_axi_awaddr`` bits 1:0, ``s_axi_wdata[31:24]``, ``s_axi_wstrb``) carried
none. ``make check-lef-top`` read the abstract alone and against the routed
top's DEF and passed on the build of 58dc7e4, whose layouts the release run
made again bit for bit: 350 pins with direction, use, layer and shape as
routed, every routed TopMetal2 shape inside a pin of its own net, every other
layer in use obstructed over the whole outline. Its selftest rejected an
abstract with ``s_axi_rdata[7]`` moved by 0.48 um, one without its Metal4
obstruction and one that obstructs TopMetal2. ``make compare-manifests`` then
compared with the 2.0 release's manifest (``runs/handoff_manifest_2.0.txt``):
every partition, constraint and top file came out byte for byte the same, the
GDS differed in its time stamps alone (the release's GDS held its write times)
and the bus route reports in the commit named in their first line, and the two
files of the abstract were listed as added (clean checkout of 99fc7f0,
``runs/release_2.0.rst``, After the release).

No timing view of the top was handed off. A trial model written by the layout
tool from the routed top in the function mode at the slow corner (``make
top-model-trial`` on the layouts of 58dc7e4, ``runs/top_model_trial.rst``)
had ``clk`` as its only clock and related every AXI port to it with one-cycle
setup and hold arcs, although those ports are timed on ``aclk``, which the
block makes from every second ``clk`` edge, and gave the two resets plain
setup arcs, although they are bounded by maximum delays and have no hold
check. A chip timing the block through that model would time its AXI slave at
the wrong clock, so the chip times the block flat, as described under
Delivery.

Release 1.3
-----------

Release 1.3 adds ``CTRL.HOLD`` (bit 1 of ``CTRL``, read and write, reset 0),
which freezes the four timing loops while the datapath goes on (*Interface and
behaviour*, Loop hold). A write of ``CTRL`` sets both ``RUN`` and ``HOLD``, so
software that writes 1 to ``CTRL`` runs the loops as before. It was made on the
routed 1.2 top as a metal-only ECO from the 1.2 spare cells (``runs/eco2.rst``).
For the chip:

- no cell was added, removed, moved or resized, and fill is as in 1.2. Only
  the masks of Metal1 to Metal5 and Via1 to Via4 change. TopVia1, TopMetal1,
  TopVia2 and TopMetal2, which carry the supply grid, and the base layers are
  those of 1.2, which sign-off's ``frozen`` check confirms;
- ports, pin shapes, pin order and the outline are those of 1.2 and of 1.0 and
  1.1 before it. Every partition file of the hand-off (abstract, Liberty,
  netlist, SPEF, SDC) is byte for byte that of 1.2, as the manifests show
  (``runs/handoff_manifest_1.3.txt`` against ``runs/handoff_manifest_1.2.txt``);
- the chip takes the top's netlist, its SPEF and the merged GDS again. The
  constraints did not change;
- clock arrival, interface skew, IR drop and power are those of 1.2 within
  1 ps, 0.001% and 0.1 mW. Setup at the top's worst path is 30 ps lower
  (+0.489 ns at sign-off);
- the top's scan chain 2 is one flop longer (the ``HOLD`` register follows
  ``u_regfile.run``), 805 flops at the port;
- six spare cells are in use, in clusters 12, 14 and 17. 521 spare cells
  remain, 28 of the 31 clusters complete (Spare cells, below).

At its release commit the hand-off was built with ``make handoff`` and
compared with 1.2's with ``make compare-manifests``. Release 1.3 and the 1.2
top that its ECO started from are rebuilt from their own commits, c8a4be7 and
b701478 (README, Releases). In release 1.3 sign-off's ``equiv`` of the top
left 44 register bits of the decoupling matrix undecided against a fresh
synthesis of the patched RTL; our own proof of the routed 1.3 top against that
RTL passed for every register (``runs/eco2.rst``).

Release 1.2
-----------

Release 1.2 is the top's base for the modem's next tape-out. The top is laid
out again from its floorplan, with the 1.1 function synthesized from the RTL, a
clock trunk laid out by plan (*Plan*, Clocking) and spare-cell clusters for
metal-only changes (Spare cells, below). The run record is ``runs/base_1.2.rst``
and the release run ``runs/release_1.2.rst``. For the chip:

- ports, pin shapes, pin order and the outline are those of releases 1.0 and
  1.1, which sign-off's ``frozen`` check confirms against 1.1's routed top, and
  the partitions stand where they stood. The register map and behaviour are
  those of 1.1;
- the partition was not laid out again. Every partition file of the hand-off
  (abstract, Liberty, netlist, SPEF, SDC) is byte for byte that of 1.0 and 1.1,
  as the manifests show (``runs/handoff_manifest_1.2.txt`` against
  ``runs/handoff_manifest_1.1.txt``). A change inside the partition still needs
  all layers;
- everything inside the top is new: cells, wires and clock tree. The chip takes
  the top's netlist, its SPEF, the merged GDS and the resolved SDC again;
- the clock reaches the top's registers earlier. The mean arrival at the
  registers on ``clk`` is 1.592 ns at the slow corner (1.959 ns in 1.1,
  1.916 ns in 1.0), 1.044 ns typical and 0.736 ns fast, and on ``aclk``
  1.410, 0.944 and 0.669 ns (sign-off ``clocks`` of the build of 9f43c8f).
  The port budgets count from the mean arrival, so the chip's tree must take
  the new insertion delay. The interface skew is at most 77 ps, flat at the
  slow corner (150 ps allowed);
- the top carries 31 spare-cell clusters, 527 cells, whose inputs are tied and
  outputs open. They draw leakage only and are not on any scan chain, and the
  next change to the top is planned as metal-only with them.

The hand-off is built with ``make handoff`` and compared with 1.1's with ``make
compare-manifests``. Releases 1.0 and 1.1 are rebuilt from their own commits,
0586b0f and f253d90, as the README describes.

Release 1.1
-----------

Release 1.1 adds the read-only registers ``LOOP_INTEGRAL[a]`` at 0x0A0 + 4a,
the loop integrators, for software that monitors lock and reports the clock
offset (*Interface and behaviour*, Registers). It was made as a functional ECO
on the released routed top (``runs/eco1.rst``), so that the chip's integration
of release 1.0 stays valid:

- pins, pin order, the outline, the supply straps and the partition are
  unchanged. Every partition file of the 1.1 hand-off (abstract, Liberty,
  netlist, SPEF, SDC) is byte for byte that of 1.0, as the two manifests show;
- the top's netlist, its SPEF, the merged GDS and the resolved SDC change, and
  the chip takes all four again;
- ``s_axi_rdata[31:24]`` now carry data, driven by registers like the other
  read data bits and timed with the same budget. In release 1.0 they were
  constant 0;
- no released cell was moved or resized. 949 cells were added (antenna diodes
  aside) and 502 removed, in the spine beside the partitions and between the
  two pairs of delay-line SRAMs; no top signal crosses a partition;
- the top's registers now see the clock 33 to 45 ps later at the slow corner
  (mean 1.959 ns at the port registers, 1.916 ns in 1.0), because the new
  wires beside the clock trunk add coupling capacitance. The port budgets count
  from the mean arrival, so the chip's tree must take the new insertion delay.
  The interface skew is at most 127 ps (150 ps allowed).

The 1.1 hand-off was built with ``make eco1-handoff`` at commit f253d90, with
its manifest compared with the released one (``runs/handoff_manifest_1.1.txt``).

Delivery
--------

The hand-off views are built from a checkout with::

   make handoff

It builds whatever is missing, from synthesis to the flat timing reports and
the reports of ``make check-lef`` and ``make bus-routes``, and copies the views
into ``build/handoff/``. It does not run the sign-off, which ``make signoff``
does. Next to the views it writes ``MANIFEST``, one line a file with its path,
size in bytes and SHA-256. The hand-off fails on a missing or empty file, on a
file that the manifest does not list, and on a failed ``check-lef``,
``check-lef-top`` or ``bus-routes`` report. The manifest is written in every
case. The manifest of release 1.0 is ``runs/handoff_manifest.txt``. The GDS is
written with zero time stamps, so the same layout gives the same GDS byte for
byte. The GDS of release 2.0 and earlier held its write times, so its SHA-256
differed from build to build while its layout did not.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Contents
   * - ``gds/jtr_top.gds``
     - Merged layout of the block: the top, the partition's layout in its four
       places, the kit's standard cells and SRAMs
   * - ``lef/jtr_top.lef``
     - Abstract of the top, the block as the chip places it (added after
       release 2.0, see Release 2.0)
   * - ``lef/jtr_path.lef``
     - Abstract of the partition
   * - ``lib/jtr_path_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views of the partition, one a corner
   * - ``netlist/jtr_top.v``, ``netlist/jtr_path.v``
     - Routed netlists of both levels, without fill cells
   * - ``spef/jtr_top_{slow,typ,fast}.spef``, ``spef/jtr_path_{slow,typ,fast}.spef``
     - Extracted parasitics of both levels, one file a corner
   * - ``sdc/jtr_top_func.sdc``, ``sdc/jtr_top_shift.sdc``
     - Constraints of the block in functional and shift mode, as the project
       keeps them
   * - ``sdc/jtr_top_func_resolved_146.sdc``, ``_133.sdc``,
       ``sdc/jtr_top_shift_resolved.sdc``
     - The same constraints written out with the reference pin of every port
       budget named, for a chip flow (see Timing), the function mode's for
       each grade (release 1.0 to 1.3: one ``jtr_top_func_resolved.sdc``)
   * - ``sdc/jtr_path_func.sdc``, ``sdc/jtr_path_shift.sdc``
     - Partition budget, as the partition was closed
   * - ``timing/flat_{146,133}_{func,shift}_{slow,fast}.rpt``
     - Flat timing of both levels' routed netlists and parasitics at each
       grade, with the worst slack of each placement's ports by bus (release
       1.0 to 1.3: ``timing/flat_{func,shift}_{slow,fast}.rpt``)
   * - ``checks/check_lef.txt``
     - The partition's abstract read back against its routed layout
   * - ``checks/check_lef_top.txt``
     - The top's abstract read back against the routed top (added after
       release 2.0)
   * - ``checks/bus_routes.rst``, ``checks/bus_routes.txt``
     - Routed buses between the levels, wire by layer, and the check that no
       top wire lies inside a partition
   * - ``MANIFEST``
     - Path, size and SHA-256 of every other file

The chip times the block flat, as our own flat timing does. It links
``jtr_top.v`` with ``jtr_path.v``, reads ``jtr_top_CORNER.spef`` for the top and
``jtr_path_CORNER.spef`` once for each partition instance (``read_spef -path
u_pathK``), with the kit's cell and SRAM Liberty of that corner, and then the
resolved SDC of the mode. The partition's abstract and timing views are needed
only to place or time the top with the partitions as macros. Against flat
timing the views are at most 2.5 ps optimistic on every bus but two
(``make check-views``). On the west samples and the scan inputs they are up
to 88.7 ps optimistic in setup at the slow corner and 35.7 ps at the fast
corner, within the 100 ps that the check allows these two buses. With the
views the port budgets' reference register is taken over the top's registers,
flat over every register. The views' clock pins agree with flat timing to
0.2 ps, since the partition's clock pin drives one buffer beside it.

Both levels passed DRC (0 violations, no waiver) and LVS in sign-off at both
grades. Neither level's DRC checked density, and both took the kit's SRAMs as
black boxes, as the top took the partition, which passed its own DRC.

Outline and pins
----------------

The die origin is at the lower left corner. The core is inset by 2.88 um on the
west and east and 3.78 um on the south and north. The partitions stand in a
column on the west, and the top logic and SRAMs in a column on the east.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Size (um)
   * - ``u_path0``
     - 30.24, 1,247.40
     - R0
     - 1,725.60 x 385.56
   * - ``u_path1``
     - 30.24, 841.68
     - MX
     - 1,725.60 x 385.56
   * - ``u_path2``
     - 30.24, 435.96
     - R0
     - 1,725.60 x 385.56
   * - ``u_path3``
     - 30.24, 30.24
     - MX
     - 1,725.60 x 385.56
   * - four delay-line SRAMs
     - x 1,934.88, one at each partition's height
     - MX and R0 in turn, from the north
     - 702.83 x 136.97

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge. Pins on the
west and east edges are on Metal3 and Metal5, and pins on the north and south
edges on Metal2 and Metal4. Positions are pin centres.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layers
     - Position (um)
   * - Antenna 0 to 3
     - ``antK_iq[23:0]``, ``antK_valid``
     - west
     - Metal3, Metal5
     - y 1,355.76 to 1,407.84 (antenna 0), 1,027.32 to 1,079.40 (1),
       583.80 to 596.40 (2), 255.36 to 289.80 (3)
   * - Stream 0 to 3
     - ``strK_soft[19:0]``, ``strK_dec[7:0]``, ``strK_valid``, ``strK_frame``
     - east
     - Metal3, Metal5
     - y 1,247.40 to 1,396.92 (stream 0), 880.32 to 1,092.00 (1),
       540.96 to 820.68 (2), 266.28 to 414.96 (3)
   * - Clock and core reset
     - ``clk``, ``aclk_en``, ``rst_n``
     - north
     - Metal2 (``clk``, ``rst_n``), Metal4 (``aclk_en``)
     - x 2,063.04, 1,778.88 and 1,947.84
   * - AXI4-Lite
     - ``s_axi_*``, 107 pins
     - north
     - Metal2, Metal4
     - x 1,776.00 to 2,638.08
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal2, Metal4
     - x 1,776.00 to 2,001.60

Each antenna enters at the height of its own partition's sample pins, and each
stream leaves at its partition's height, so the west and east neighbours see
the block's four rows.

Layers over the block
~~~~~~~~~~~~~~~~~~~~~

The partition's abstract obstructs Metal1 to Metal5 over its whole outline. On
TopMetal1 it holds only its supply pins, 34 ``VDD`` and 34 ``VSS`` vertical
straps of 3.2 um at a pitch of 50.4 um. TopMetal2 is free in the abstract, and
the top's supply straps cross the partitions there.

The top places a TopMetal1 routing blockage over each partition in the gaps
between those straps (``flow/jtr_top/routing_blockages.tcl``), and no top
signal runs over a partition. ``make bus-routes`` finds no top signal wire or
via inside a partition's outline. Over the partitions lies only the top's
supply grid.

Inside its outline the top uses Metal1 to TopMetal1 for signals and Metal1,
TopMetal1 and TopMetal2 for power, with Metal2 to Metal5 only as via landings
on the supply stacks. The top's routed signal wire is 1,438,164 um, of which
33,454 um is on TopMetal1 and none on TopMetal2 (sign-off's wire lengths by
layer). The chip must therefore treat Metal1 to TopMetal1 as blocked over the
whole outline. It may route over the block on TopMetal2 only, east to west in
the 22.0 um gaps between the block's supply straps. The top's abstract
(``lef/jtr_top.lef``) says the same: it obstructs Metal1 to TopMetal1 over the
whole outline and leaves TopMetal2 open but for the 34 supply straps of each
net, which are its ``VDD`` and ``VSS`` pins (``make check-lef-top``). Its
signal pins that reach a cell carry the antenna figures of the wiring behind
them, for the chip's antenna check at the block's edge, and the 16 inputs that
the block does not read (``s_axi_araddr`` and ``s_axi_awaddr`` bits 1:0,
``s_axi_wdata[31:24]``, ``s_axi_wstrb``) carry none.

Power
-----

The block has one supply domain. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are tied
to ``VDD`` and ``VSS!`` to ``VSS`` inside, and the chip brings no separate
array supply.

The supply pins are the top's horizontal TopMetal2 straps, 3.2 um wide at a
pitch of 50.4 um for each net, with ``VDD`` and ``VSS`` alternating 25.2 um
apart. Each net has 33 straps across the full die width and one shorter strap
near the south (``VDD``) or north (``VSS``) edge. The full-width straps reach the
west and east die edges, where the chip's grid can join them on TopMetal2.
Below them the top has Metal1 rails and TopMetal1 vertical straps of 3.2 um at
50.4 um outside the partitions (4.42 um over the delay-line SRAMs). Over the
partitions the TopMetal2 straps join the partitions' own TopMetal1 straps.

The static IR-drop limit of 3% a rail is split between the levels, since their
drops add: at most 2.0% inside a partition and 1.0% at the top. The drop in the
chip's grid up to the block's straps comes on top of these figures.

.. list-table:: Static IR drop, sign-off ``ir`` of each level
   :header-rows: 1

   * - Rail and grade
     - Partition
     - Top
     - Together
   * - ``VDD``, 146.3 MHz
     - 0.051% (0.608 mV)
     - 0.064% (0.771 mV)
     - 0.115%
   * - ``VSS``, 146.3 MHz
     - 0.048% (0.571 mV)
     - 0.065% (0.780 mV)
     - 0.113%
   * - ``VDD``, 133 MHz
     - 0.046% (0.553 mV)
     - 0.058% (0.701 mV)
     - 0.104%
   * - ``VSS``, 133 MHz
     - 0.043% (0.519 mV)
     - 0.059% (0.709 mV)
     - 0.102%

The block takes 135.6 mW at 146.3 MHz and 123.3 mW at 133 MHz, at the typical
corner on the testbench's ``workload`` run at the grade's period, of which each
partition takes 27.3 mW and 24.8 mW (sign-off ``power`` of each level).

Clocks
------

``clk`` enters on the north edge (Metal2, x 2,063.04 um) and is the only clock
input, and the constraints drive it with ``sg13g2_buf_8``. A clock trunk laid
out by plan (*Plan*, Clocking) carries it to taps that line the partitions'
boundary registers up with the top's registers, and each timing loop hangs
with its gains on one tap.

The port budgets below count from the mean clock arrival at the block's
registers. The chip's tree must therefore treat the ``clk`` pin as a sink with
this insertion delay and clock the block's registers together with its own
registers that face the block.

.. list-table:: Mean clock arrival at the registers, from the ``clk`` pin
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Run
   * - ``clk``
     - 1.551 ns
     - 1.030 ns
     - 0.731 ns
     - sign-off ``clocks``, both grades
   * - ``aclk``
     - 1.374 ns
     - 0.928 ns
     - 0.658 ns
     - as above

At the slow corner the registers on port paths lie within 0.053 ns of the mean
on ``clk`` and within 0.004 ns on ``aclk`` (same check). Flat, the mean over
the top's registers and SRAM clock pins alone is 1.547 ns at the slow corner
and 0.629 ns at the fast corner (``make clock-figures``).

``aclk`` is made by one latch-based clock gate (``u_aclk_gate``) from ``clk``
and ``aclk_en``. The gate passes the high phase of ``clk`` in every second
cycle, so ``aclk`` rises with every second rising edge of ``clk`` and is high
for half a ``clk`` period, 3.418 ns of its 13.670 ns period at 146.3 MHz and
3.759 ns of 15.036 ns at 133 MHz. The functional SDC declares it with
``clk`` edges 1, 2 and 5 (``-edges {1 2 5}``). A rising edge of ``aclk`` comes
at the ``clk`` edge that ends a cycle in which ``aclk_en`` was high. The chip
must drive ``aclk_en`` from the same enable that makes its own AXI clock, high
in every second cycle and in the cycle before each rising edge of that clock, so
that ``aclk`` and the AXI fabric's clock rise at the same ``clk`` edge. The AXI
ports are timed against ``aclk``, and an enable of the other phase moves every
AXI transfer by one ``clk`` cycle. Paths between ``clk`` and ``aclk`` inside the
block are timed as one ``clk`` cycle and need no synchronizer. The slave's
response edges and the edge at which a write acts are specified in *Interface
and behaviour*, section *AXI timing*. A write is answered one ``aclk`` cycle
after it is taken, a read of a top register also, and a read of a path
register three ``aclk`` cycles after.

In scan shift ``scan_en`` enables every clock gate, so ``aclk`` follows ``clk``,
and ``clk`` runs at 40 ns (25 MHz). With ``scan_en`` low, in capture as in
functional mode, ``aclk`` follows ``aclk_en``.

Resets
------

The two resets are independent. Each is specified alone in *Interface and
behaviour*, section *Clocks and resets*, and no order between them is
required. ``test_mode`` must stay low in functional operation, because it
holds both resets inactive inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release inside
     - What it resets alone
   * - ``rst_n``
     - Asserts asynchronously at the east valids and frame markers, through
       ``u_core_rst_sync``. Reaches the rest of the block only at ``clk``
       edges, in assertion and release, through a second two-stage
       synchronizer and the register ``path_rst_n``
     - The datapath of the partitions and the top. West samples are dropped,
       every ``str*_valid`` and ``str*_frame`` is low, and the loop state is
       cleared. Registers and the AXI port keep working, and writes made during
       the reset are kept.
   * - ``s_axi_aresetn``
     - Resets the AXI slave asynchronously (released on ``aclk``) and every
       register of the block, the partitions' configuration included, through a
       two-stage synchronizer on ``clk`` at one ``clk`` edge
     - The AXI slave and every register, to their defaults. ``CTRL.RUN`` is 0
       by default, and the core stays flushed until software sets it.

The chip must keep to these rules:

- ``clk`` runs and ``aclk_en`` toggles while either reset is low and when it is
  released, because the core and configuration resets act and release on
  ``clk`` edges and the AXI slave's reset releases on ``aclk``.
- ``s_axi_aresetn`` is driven like the other AXI inputs, within its 7.5 ns
  budget against ``aclk``, and stays low for at least one ``aclk`` cycle, so
  that the registers see it at a ``clk`` edge.
- ``rst_n`` takes every ``str*_valid`` and ``str*_frame`` low at once when it
  is asserted. The datapath sees it only at ``clk`` edges: when ``rst_n`` is
  first sampled low at edge e0, west samples captured from e0 + 2 on are
  dropped, and those of earlier edges act as usual. Its assertion and release
  pass synchronizers, and the block was timed with it arriving within 3.0 ns of
  a ``clk`` edge.
- After ``s_axi_aresetn`` is sampled high, ``AWREADY``, ``WREADY`` and
  ``ARREADY`` stay low for at most 4 ``aclk`` cycles. A request presented in the
  first cycle after that is accepted.
- When ``rst_n`` is first sampled high at edge e, the first west sample
  accepted is the one captured at edge e + 3, if ``CTRL.RUN`` is set. Samples
  before that are dropped.
- A pulse of ``rst_n`` that no ``clk`` edge samples low still takes the east
  valids low and restarts the core. The first west sample accepted is then the
  one captured at edge e + 5, where e is the first edge after the pulse.

A slip still to be taken is kept through the core reset, and a word that the
reset holds off the east port gives its slip back three edges after it was
due, so ``FRAME_SLIP`` counts off only words that leave the block
(*Interface and behaviour*, section *Registers*).

The testbench holds both resets low for 6 ``clk`` cycles at power-up. It
asserts each reset alone in mid-traffic, ``rst_n`` also for less than a cycle
and ``s_axi_aresetn`` also for one ``clk`` cycle, and checks an access in the
first cycle after each (runs ``core_reset`` and ``axi_reset`` of
*Verification*, section *Test plan*). The run ``slip`` cuts a slip in two with
every kind of restart, ``rst_n`` low for about 12 cycles and a pulse that no
edge samples among them (*Verification*, section *Loop, slip and core reset
mends*).

``make reset-crossings`` reads both synthesized netlists in the function mode.
It passed in the run of record. Only ``u_core_rst_sync`` and the east valid and
frame marker registers take ``rst_n`` at once, the first stages of
``u_core_sync`` and ``east_sync`` take ``rst_n`` and the east port's reset
alone, and each of the 55 register bits that a flush keeps and that take
datapath state (``STATUS.CLAMP``, the read data, the slip count and its
history, ``PATH_STATUS``) takes it only while the datapath reset is high. The
east port pins themselves are not judged, since what samples them lies outside
the block.

Timing
------

The chip uses the top's constraints, one file a mode. Both set 5% early and late
derates on cells and nets and an uncertainty of 0.22 ns for setup and 0.05 ns
for hold on every clock. The function mode takes the 146.3 MHz period unless
``CLK_PERIOD`` is set to 7.518 before the file is read.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``clk``
     - ``scan_en``, ``test_mode``
   * - Functional, 146.3 MHz
     - ``jtr_top_func.sdc``
     - 6.835 ns, with ``aclk`` at 13.670 ns, high for 3.418 ns
     - 0, 0
   * - Functional, 133 MHz
     - ``jtr_top_func.sdc`` with ``CLK_PERIOD`` 7.518
     - 7.518 ns, with ``aclk`` at 15.036 ns, high for 3.759 ns
     - 0, 0
   * - Scan shift
     - ``jtr_top_shift.sdc``
     - 40 ns, no divided clock
     - 1, 1

The project's SDC sets the port budgets with ``at_mean_arrival`` from the
sign-off command's ``sdc.tcl``. It returns ``-clock`` with a ``-reference_pin``
at the register whose clock arrival lies nearest the mean at every loaded
corner. The hand-off therefore also carries each mode's SDC resolved
(``jtr_top_func_resolved_146.sdc`` and ``_133.sdc``,
``jtr_top_shift_resolved.sdc``), with every budget's reference pin named, and
the chip flow reads it as plain SDC without that procedure. ``make handoff``
writes it from the routed top with the partitions' timing views and the slow
corner's parasitics (``scripts/write_handoff_sdc.tcl``). The reference
registers are therefore the top's own registers nearest the mean clock arrival
at the slow corner. In release 2.5 they are ``u_loop_filter.step[41]`` on
``clk`` and ``u_axi_slave.take_write`` on ``aclk`` in the function mode at
both grades, and ``u_regfile.ack_rdata[31]`` in the shift mode (in 2.4
``u_deskew.read_addr[26]``, ``u_axi_slave.req_wdata[3]`` and
``u_regfile.kp[23]``, in 2.3
``u_decouple.pair[0][1][24]``, ``u_axi_slave.s_axi_rdata[28]`` and
``u_regfile.dmat[90]``, in 2.2
``u_loop_filter.step[17]``, ``u_axi_slave.s_axi_rdata[19]`` and
``u_regfile.dmat[111]``, in 2.1
``u_decouple.ea[40]``, ``u_axi_slave.req`` and ``u_decouple.pair[0][0][16]``,
in 2.0
``u_deskew.east_soft[69]``, ``u_axi_slave.s_axi_rdata[20]`` and
``u_loop_filter.step[41]``).

.. list-table:: Port budgets in functional mode, each against the clock's mean arrival
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (max, min)
     - What the chip must guarantee
   * - ``ant*_iq``, ``ant*_valid``
     - ``clk``
     - input 3.0 ns, 0.0 ns
     - Data reaches the pin at most 3.0 ns after the edge and does not change
       before it
   * - ``str*``
     - ``clk``
     - output 3.8 ns, 0.0 ns
     - Its path from the pin to its register, setup included, fits in 3.8 ns,
       and its hold is met with the data changing at the edge
   * - ``s_axi_*`` inputs
     - ``aclk``
     - input 7.5 ns, 0.0 ns
     - As for the west inputs, against ``aclk``
   * - ``s_axi_*`` outputs
     - ``aclk``
     - output 7.5 ns, 0.0 ns
     - As for the east outputs, against ``aclk``
   * - ``rst_n``, ``aclk_en``, ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk``
     - input 3.0 ns, 0.0 ns
     - As for the west inputs
   * - ``scan_out``
     - ``clk``
     - output 3.8 ns, 0.0 ns
     - As for the east outputs

In shift mode every input and output has 10.0 ns, against ``clk`` at 40 ns.
``rst_n`` and ``s_axi_aresetn`` keep a maximum delay of one period of their
clock from the port, and no hold check, because they assert asynchronously.

The block was closed with every input driven by ``sg13g2_buf_4``, ``clk`` by
``sg13g2_buf_8``, and a load of 10 fF on every output and 20 fF on ``str*``.
The chip must drive the inputs at least that strongly and buffer the outputs
near the pins. With 0.0 ns of outside delay, the block's own hold slack from
the west inputs is +0.165 ns at the fast corner, flat (west samples of
``u_path1``, ``make boundary-record``). In release 2.0 the worst input hold at
sign-off was +0.098 ns, from ``aclk_en``, and the run of record gives no such
figure. West data must not change before the block's mean clock arrival.

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM
     - Wire capacitance in the SPEF
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 x nominal
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 x nominal

The kit has no fast SRAM view at -40 C, so the fast corner takes the one at
-55 C. The three SPEF files of a level hold one nominal extraction and differ
only in their ``*C_UNIT`` line, which a reader must honour.

Inside the block every partition data port is registered next to its pin. The
partition was closed against 5.5 ns of output delay and of input delay on the
west samples, and 4.5 ns on the inputs that come from registers of the top or
of another partition (resets, exchange, phase update, configuration), each
against its own mean clock arrival. Between two partitions that leaves the top
2.945 ns at 146.3 MHz and 2.262 ns at 133 MHz for the exchange route and the
skew (*Plan*, Partition budget). The longest exchange route takes 1.010 ns at
the slow corner (``u_path0`` to ``u_path3``). Flat timing across
both levels met every limit. In the function mode the worst flat slack at any
placement's ports is +1.466 ns in setup at 146.3 MHz (the configuration read
of ``u_path3``) and +0.158 ns in hold (the west samples of ``u_path2``). ``make
boundary-record`` gives every bus of every placement in both modes at both
grades.

.. list-table:: Flat timing (``make flat-timing`` at both grades)
   :header-rows: 1

   * - Figure
     - 146.3 MHz
     - 133 MHz
   * - Setup, function mode, slow
     - +0.125 ns
     - +0.808 ns
   * - Hold, function mode, fast
     - +0.063 ns
     - +0.063 ns
   * - Setup, shift, slow
     - +27.170 ns
     - +27.170 ns
   * - Hold, shift, fast
     - +0.063 ns
     - +0.063 ns
   * - Skew at the partition interfaces, limit 100 ps
     - 44, 46, 46 and 42 ps (slow), 26 ps at each (fast)
     - the same

Test
----

The block has full scan with mux-D scan flops, and every register of both levels
is in a chain. Chain 2p + c enters at ``scan_in[2p+c]``, runs first through
chain c of partition p and then through a segment of top registers, and leaves
at ``scan_out[2p+c]``. Shift needs ``scan_en`` and ``test_mode`` high and
``clk`` at 40 ns (25 MHz).

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition part
     - Top part
     - Length
   * - 0, 2, 4, 6
     - 687
     - 173
     - 860
   * - 1, 3, 5
     - 686
     - 174
     - 860
   * - 7
     - 686
     - 173
     - 859

The lengths are read from the chain reports of the build of the run of record,
and the shift simulation of the routed netlists (``make scan-sim``) shifted a
pattern through every chain of both levels in that run. Flat timing in shift
mode has +27.170 ns of setup and +0.063 ns of hold slack.

``test_mode`` holds ``rst_n``, ``s_axi_aresetn`` and the datapath reset
inactive inside the block, since they act as asynchronous resets of scan flops.
``scan_en`` selects the scan input of every flop and enables every clock
gate.

Spare cells
-----------

From release 1.2 the top carries clusters of spare cells, and we plan the next
change to the top as a metal-only change with them. Such a change keeps every
cell, place and supply of the base and alters only wires and vias: it takes
cells from the nearest complete clusters, lifts their inputs off the tie nets
and wires them in. The partition has no spare cells, so a change inside it
still needs all layers.

Each cluster is four rows high and 18.72 um wide and holds 17 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Instances in cluster NN
   * - ``sg13g2_sdfrbpq_1``, scan flop with reset
     - 2
     - ``spare_NN_flop0``, ``spare_NN_flop1``
   * - ``sg13g2_nand2_1``
     - 2
     - ``spare_NN_nand0``, ``spare_NN_nand1``
   * - ``sg13g2_nor2_1``
     - 2
     - ``spare_NN_nor0``, ``spare_NN_nor1``
   * - ``sg13g2_inv_1``
     - 2
     - ``spare_NN_inv0``, ``spare_NN_inv1``
   * - ``sg13g2_mux2_1``
     - 1
     - ``spare_NN_mux``
   * - ``sg13g2_xor2_1``
     - 1
     - ``spare_NN_xor``
   * - ``sg13g2_a21oi_1``
     - 1
     - ``spare_NN_aoi``
   * - ``sg13g2_o21ai_1``
     - 1
     - ``spare_NN_oai``
   * - ``sg13g2_buf_2``
     - 1
     - ``spare_NN_buffer``
   * - ``sg13g2_tielo``
     - 4
     - ``spare_NN_tie0`` to ``spare_NN_tie3``, nets ``spare_NN_tie0_net``
       to ``spare_NN_tie3_net``

Every input is tied low by one of the cluster's own tie cells, eight inputs to
a tie cell, and every output is left open. The flops are therefore held in
reset with their clock, scan enable and scan input tied, so they load no clock
net and are in no scan chain. The cells and the tie nets are marked
``dont_touch``, and the routed netlist holds every spare cell with its open
outputs. A flop taken into use gets its clock from a leaf of the tree, which
was not balanced for it, and joins no chain unless the change stitches it in.

The top has 34 clusters, numbered from the north. ``make spare-cells`` lists
their places, and ``runs/top_spare_clusters.png`` draws those of release 2.0.
They are placed and fixed after the top's global
placement, which shows where the registers of the modules that a change is
likeliest to touch have landed, and detailed placement moves the cells beneath
them aside (``flow/jtr_top/spares.tcl``). The places are chosen from free spots
on a 20 um grid in three passes:

- Cover. While a site or a placed register lies beyond 187 um of a cluster, a
  cluster goes within reach of the farthest one, where it reaches the most
  sites still uncovered less a charge for the registers outside the likely
  regions. Clusters that later ones made redundant are then removed.
- Loop room. Every register of the loop filter keeps three complete clusters
  within 185 um, since the 1.3 change took one multiplexer from each of three
  clusters.
- Likely. The rest of the 34 go, one at a time, where they most raise the
  lowest of the likely regions' mean count of clusters in reach above that of
  the rest of the top. No two clusters stand closer than 60 um.

The likely regions are the register file with the AXI slave, the loop filters
with the phase tracker, and the deskew lines with the framer. The rest is
mostly the decoupling matrix in the band between the SRAM pairs, which gets no
more clusters than the reach rule asks. No cluster stands in a channel between
partitions, in an SRAM's halo, in the delay cells' room along an SRAM's pins or
within two rows of a core edge, where the port buffers stand. In the spine the
clusters stand at least 130 um east of the partitions' east edges, clear of the
buses between the partitions.

``make spare-cells`` reads the routed top's DEF and checks the clusters' mix,
the tie-offs, the spare cells' share of the top's cells (1.5% to 2.5%,
counting every standard cell but fill, decap, antenna diodes and the spares),
the distance from every top register to the nearest complete cluster's outline
(at most 200 um), three complete clusters within 200 um of every loop filter
register, and that each likely region has more clusters within 200 um of its
registers, on average, than the rest of the top. In the run of record it gave:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Clusters within 200 um, mean
   * - Register file and AXI slave
     - 507
     - 3.87
   * - Loop filters and phase tracker
     - 446
     - 3.77
   * - Deskew and framer
     - 173
     - 3.75
   * - Rest of the top
     - 261
     - 3.00

There are 578 spare cells, 2.13% of the top's 27,117 cells, all 34 clusters
are complete, the farthest register lies 181.5 um from a complete cluster, and
each of the 261 loop filter registers has at least three complete clusters
within 200 um. No spare cell is in use in release 2.5.

Known limits and open points
----------------------------

- The hand-off has no timing view of ``jtr_top`` itself, since a trial model
  of the top related the AXI ports to ``clk`` (Release 2.0, The top's
  abstract). The chip takes the merged GDS, both netlists and SPEFs and times
  the block flat.
- The resolved SDC fixes the reference registers picked at the slow corner
  (Timing). Sign-off picks one afresh at each corner from its own extraction.
  The top's port registers on ``clk`` lie within 0.053 ns of the mean arrival
  at the slow corner and 0.033 ns at the fast corner (sign-off ``clocks``).
  The offset of the 2.5 references from sign-off's
  picks at each corner was not measured, so the chip's port slacks with the
  resolved SDC can differ from sign-off's by that offset.
- The sign-off times two modes, functional and shift. Capture with
  ``test_mode`` high is not timed as a mode of its own.
- The SPEF corners scale capacitance only, and resistance is nominal at every
  corner. The sign-off extracts its own corners and times them.
- The loops acquire from an arbitrary delay only with a preamble of
  corner-point symbols (*Interface and behaviour*, section *Processing*).
  Without one a loop can wander for thousands of symbols before it locks,
  and the stream of an antenna that has not locked can drop or repeat
  symbols. At 500 ppm the model's loops locked 37 of 40 trial signals within
  8,000 cycles (``runs/loop_trials_2.5.rst``). The chip's software programs
  the history offsets for the integer alignment between antennas.
- With ``KP`` 1000 and the project's mixing channel at 32 dB the error level
  of a locked loop lies near the threshold, and the flags of some antennas
  came and went in the bench cases (``workload``: antenna 3 locked for 24% of
  the second half).
- The partition's timing views are up to 88.7 ps optimistic in setup on the
  west samples and the scan inputs against flat timing (Delivery), so the
  chip times the block flat.
- The bench does not reach the loop filter's saturation of the step or of
  the integrator, nor a ``PATH_OFFSET`` of 255 (sign-off ``coverage`` of the
  top at both grades, five branches and two lines left uncovered, one line
  and one branch of them the default arm of the skip set, which no update
  can take).
