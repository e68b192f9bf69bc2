Interface and behaviour
=======================

The block ``jtr_top`` takes four receive paths of the 2x2 dual-polarized modem
at two samples per symbol and returns four equalized symbol streams, aligned in
time and framed, to the LDPC decoder. This note specifies everything that is
seen at the ports and registers. The reference model (``model/jtr_model.py``)
implements it bit for bit, and the testbench checks the RTL against it.

We count time in edges of ``clk``. "Edge e" is the rising edge at which a
register captures; a sample that the testbench drives before edge e and that the
input register takes at edge e is "captured at edge e".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk``
     - Core clock, 6.835 ns (146.3 MHz) in the fast grade and 7.518 ns
       (133.0 MHz) in the standard one; one layout serves both. The only clock
       input.
   * - ``aclk_en``
     - AXI clock enable from the chip's clock controller, high in every second
       cycle. The block gates ``clk`` with it to make ``aclk`` (13.670 ns, or
       15.036 ns in the standard grade),
       whose rising edges are the ``clk`` edges at which ``aclk_en`` was high
       in the preceding cycle.
   * - ``rst_n``
     - Core reset, active low. It reaches the east port at once and the rest
       of the core at ``clk`` edges (see below).
   * - ``s_axi_aresetn``
     - AXI and configuration reset, active low.
   * - ``test_mode``
     - High in scan test. It holds both resets inactive inside the block.

The AXI slave runs on ``aclk``. Everything else runs on ``clk``. The two clocks
are edge-aligned, so every path between them is timed as a single ``clk`` cycle
and no synchronizer is used between them.

**Core reset alone.** While ``rst_n`` is low every ``str*_valid`` and
``str*_frame`` is low, from the moment it falls. The rest of the core sees the
reset only at ``clk`` edges: when ``rst_n`` is first sampled low at edge e0, the
datapath is held in reset from edge e0 + 2, so that west samples captured from
e0 + 2 on are dropped and all loop state is cleared. Samples, loop updates and
status events of the edges before e0 + 2 act as usual. ``clk`` must run while
``rst_n`` is low, since the core takes the reset only at its edges. Registers and the AXI
port keep working, and writes made during the core reset are kept. When
``rst_n`` is first sampled high at edge e, the core restarts and the first west
sample accepted is the one captured at edge e+3 (if ``RUN`` is set). A pulse of
``rst_n`` that no edge samples low still restarts the core, and the first west
sample accepted is then the one captured at edge e+5, where e is the first edge
after the pulse.

**AXI reset alone.** ``s_axi_aresetn`` resets the AXI slave at once and, through
a two-stage synchronizer, every register of the block (including the
partitions' configuration) at one ``clk`` edge. The default ``RUN`` is 0, so the
core is flushed as long as ``RUN`` stays clear. No east word is valid from the
third ``clk`` edge after the first that samples ``s_axi_aresetn`` low until the
first word of a new run. The AXI channels accept nothing (``AWREADY``,
``WREADY`` and ``ARREADY`` low) while ``s_axi_aresetn`` is low
and until the registers have left reset, which is at most 4 ``aclk`` cycles
after ``s_axi_aresetn`` is sampled high. A request presented in the first cycle
after that is accepted and completes normally.

**Restart.** The core restarts (a synchronous flush of one cycle or longer,
followed by a fresh start) on any of these:

- the end of a core reset,
- ``CTRL.RUN`` written from 0 to 1 (while ``RUN`` is 0 the core is held flushed),
- any write of a history offset (``PATH_OFFSET``) or a deskew (``DESKEW``),
  whether the value changes or not.

A restart clears the lead counters, the history and delay-line fill counts, the
window, the phase accumulators, the phase trackers and loop integrators, the
equalizer and detector history and the frame count. It keeps all registers. The
first west sample accepted after a register-triggered restart is the one
captured at edge w+3, where w is the edge at which the register is written in the
``clk`` domain; the testbench should hold the west valids low around a restart
that it wants to align exactly. When such a restart and the end of a core reset
come close together, the first sample accepted is the one captured at the later
of e + 3 and w + 3.

After a restart no output is built from data from before it: a symbol is
produced only once the window holds samples written since the restart, and the
east valids stay low until the delay lines hold only symbols written since. No
east word is valid from edge w + 1 (A + 2 after a write that restarts the core
or clears ``RUN``, see AXI timing) until the first word of the new run.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``aclk_en``
     - in
     - 1
     - Clock, core reset, AXI clock enable
   * - ``ant0_iq`` .. ``ant3_iq``
     - in
     - 24
     - West samples of antenna k: I in bits 23:12, Q in 11:0, two's complement
   * - ``ant0_valid`` .. ``ant3_valid``
     - in
     - 1
     - Sample of antenna k present in this cycle
   * - ``str0_soft`` .. ``str3_soft``
     - out
     - 20
     - Soft symbol of stream k: I in bits 19:10, Q in 9:0, two's complement
   * - ``str0_dec`` .. ``str3_dec``
     - out
     - 8
     - Decision of stream k: I level index in bits 7:4, Q level index in 3:0
   * - ``str0_valid`` .. ``str3_valid``
     - out
     - 1
     - East word valid (all four are equal)
   * - ``str0_frame`` .. ``str3_frame``
     - out
     - 1
     - First symbol of a frame (all four are equal, only with valid)
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI reset
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``
     - in/out
     - 1
     - Write address and data handshakes
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - Write data; ``WSTRB`` is ignored and every write sets the whole register
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out/in/out
     - 1, 1, 2
     - Write response, always OKAY
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in/out
     - 1
     - Read address handshake
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out/in/out/out
     - 1, 1, 32, 2
     - Read data, response always OKAY
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in/out
     - 8
     - Scan chains; ``scan_out`` is low in the RTL and driven by the chains after scan insertion

West interface
--------------

Each antenna delivers at most one sample a cycle, with its own valid. The
antennas carry the same sample instants, so sample number n of every antenna
belongs to one instant. The block numbers each antenna's samples from 0 at the
restart and uses sample n only once all four antennas have delivered it. A gap on
one antenna therefore delays all four paths and never slips one against the
others.

The source must keep these rules:

- The sample rate is never below two samples per transmitted symbol. The block
  can drop a symbol slot to follow a slower transmitter (see the phase tracker),
  never add one.
- No antenna leads the slowest one by more than ``254 - PATH_OFFSET`` samples
  (the room in its history buffer). A sample beyond that room is not written, its
  buffer word keeps an older sample, and ``PATH_STATUS.OVERRUN`` of that path is
  set. Later samples go to their own addresses, so the fault is confined to one
  sample.

A cycle in which the four valids differ sets ``PATH_STATUS.SKEW`` of every path.
This is for information, since the alignment above handles it. A sample that is
dropped sets no ``PATH_STATUS`` bit.

**Lead counters.** Every path keeps a lead counter ``L[a]`` for each antenna,
8 bits, saturating at 255, cleared at a restart. In a cycle with registered
valids ``v[a]``, let ``t[a] = L[a] + v[a]``. The cycle is an *advance* when
every ``t[a]`` is at least 1, and then ``L[a] = t[a] - 1``, otherwise
``L[a] = t[a]``. The number of advances since the restart is ``m``, the count
of samples that every antenna has delivered.

**History buffer.** Path k writes its own antenna's sample number ``w`` (the
count of its own valids before this one) at address ``w mod 256`` in the cycle
after it is captured, when ``w - m <= 254 - PATH_OFFSET``. At every advance it
reads address ``(m - 1 - PATH_OFFSET) mod 256`` before incrementing ``m``, so
the read sample has index ``r = m - 1 - PATH_OFFSET`` (with ``m`` before the
increment). A read with ``r < 0`` is made but its data is discarded. The write
and the read never meet on one address in one cycle.

East interface
--------------

Each valid east word carries stream k's soft symbol and decision. The four
streams are valid in the same cycles, one symbol at most every second cycle,
and the same frame marker. The decoder must take every valid word; there is no
back-pressure.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted addresses read 0 and
ignore writes, and so do writes to a read-only register. Fields are unsigned unless marked signed. "W1C" bits are sticky
and cleared by writing 1.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - 0 ``RUN``, 1 ``HOLD``
     - 0
     - ``RUN``: core runs while 1; 0 flushes it. A 0 to 1 write restarts it.
       ``HOLD``: the loop filters take no update while 1. Release 1.3 on;
       earlier releases read bit 1 as 0 and ignore it.
   * - 0x004
     - ``STATUS``
     - 3:0 ``CLAMP``
     - 0
     - W1C. Phase tracker of antenna a reached an end of its range.
   * - 0x008
     - ``FRAME_LEN``
     - 15:0
     - 1024
     - Symbols a frame. Values 0 and 1 mark every symbol.
   * - 0x00C
     - ``FRAME_SLIP``
     - 15:0
     - 0
     - Write s to delay the following markers by s symbols. Reads the slip still
       to be taken.
   * - 0x010 + 4k
     - ``DESKEW[k]``
     - 7:0
     - 0
     - Delay of stream k in symbols, 0 to 255. A write restarts the core.
   * - 0x040 + 16a + 4s
     - ``DMAT[a][s]``
     - 11:0 signed
     - 1024 if a = s, else 0
     - Decoupling matrix entry, 1.0 = 1024.
   * - 0x080 + 4a
     - ``KP[a]``
     - 11:0
     - 0
     - Proportional gain of antenna a's loop.
   * - 0x090 + 4a
     - ``KI[a]``
     - 11:0
     - 0
     - Integral gain of antenna a's loop.
   * - 0x0A0 + 4a
     - ``LOOP_INTEGRAL[a]``
     - 31:0 signed
     - 0
     - Read only. Integrator ``v[a]`` of antenna a's loop filter, as its latest
       loop update left it. Cleared by a restart. Release 1.1 on.

Path k's registers appear at ``0x400 + 0x100 k + 4 i`` for path register
index i:

.. list-table:: Path registers
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``PATH_OFFSET``
     - 7:0
     - 0
     - History offset in samples, 0 to 254. 255 is taken as 254 and reads back
       as 255. A write restarts the core.
   * - 0x01
     - ``PATH_STATUS``
     - 0 ``SKEW``, 1 ``OVERRUN``
     - 0
     - W1C.
   * - 0x10 + 4a + t
     - ``COEF[a][t]``
     - 23:12 real, 11:0 imaginary, both signed
     - 0
     - Equalizer tap t (t < ``TAPS``) on antenna a for stream k, 1.0 = 1024.
       Indices with t of ``TAPS`` or more read 0.

Bits outside a register's fields read 0, and signed fields are not
sign-extended.

Register behaviour at collisions:

- The AXI slave serves one request at a time. When a complete write (address and
  data) and a read are both waiting at one ``aclk`` edge, the write is served
  first. A read issued after a write response returns the written value.
- Each request acts exactly once, whatever the number of idle ``aclk`` cycles
  between requests.
- A write to ``COEF`` lands between two symbols: every symbol is computed
  entirely with the old or entirely with the new value. For a write taken at
  ``aclk`` edge A (see AXI timing), symbols loaded at edge A - 2 or earlier use
  the old value, and those loaded at A - 1 or later the new one.
- A write to ``DMAT``, ``KP`` or ``KI`` lands between two loop updates of that
  antenna. A loop update registered at edge A + 1 or earlier uses the old value,
  and one registered at A + 5 or later the new one.
- A write of ``FRAME_LEN`` or ``FRAME_SLIP`` taken at A acts from the east word
  registered at A + 2. ``FRAME_SLIP`` replaces any slip still to be taken. A
  slip still to be taken is kept through a restart, like the registers. A word
  that does not leave the block takes no slip. The word that a restart's flush
  would register at its first edge (w + 1) is not registered. A word due at
  edge X that the core reset keeps from the port (its east valid held low at X
  or cleared before X + 1) is counted off ``FRAME_SLIP`` at X and counted back
  at X + 3, unless a ``FRAME_SLIP`` write acts in between.
- A ``PATH_OFFSET`` or ``DESKEW`` write restarts the core and loses lock. This
  is deliberate: the phase and loop state belong to the old alignment, and the
  loops acquire afresh from zero phase (see Acquisition).
- ``PATH_STATUS.SKEW`` and ``OVERRUN`` of a sample captured at edge n are set
  at n + 1, and ``STATUS.CLAMP`` of a loop update at F + 17 (see Timing). A
  clearing write acts at A + 1 on ``STATUS`` and at A + 3 on ``PATH_STATUS``.
  W1C bits set by the core in the same cycle as a clearing write stay set.
- A read of ``LOOP_INTEGRAL[a]`` taken at A that meets a loop update returns
  one whole value, never a mix: the new value for an update registered at A,
  the old one for an update registered at A + 1. Loop updates are registered at
  F + 16 (see Timing).

Loop hold
---------

``CTRL.HOLD`` freezes the timing loops while the datapath goes on, for example
while the link is measured at a fixed sampling phase. Every write of ``CTRL``
sets both bits, so a write of 1 leaves the loops running as before, and a write
of 3 runs the core with the loops held.

While ``HOLD`` is 1, a loop update (see Timing) is not made. For every antenna
a, the integrator ``v[a]`` and its ``LOOP_INTEGRAL[a]`` readback, the loop
filter's ``step[a]``, the phase tracker's ``T[a]`` and the path's ``tau`` keep
their values, no ``phase_step`` or ``phase_skip`` reaches the paths, and
``STATUS.CLAMP`` sets no new bit. Symbols are still produced at every slot with
the held ``tau`` (a skip that is already pending in a path is still taken), and
the east port keeps its valid words. The timing-error detectors and the
decoupling matrix go on at every symbol, so when ``HOLD`` returns to 0 the loops
go on from the held state at the next loop update, with the errors of the symbol
that it belongs to.

A write of ``CTRL`` taken at ``aclk`` edge A holds the new ``HOLD`` from edge
A + 1, as every top register. A loop update registered at edge A + 1 or earlier
follows the old value, and one registered at A + 2 or later the new one. So
after a write that sets ``HOLD``, an update registered at A + 1 is still made
and reaches the phase trackers at A + 2 (where a clamp that it meets still sets
its ``STATUS.CLAMP`` bit) and the paths at A + 3 and A + 4, and the first update
stopped is the first one registered at A + 2 or later. After a write that clears
``HOLD``, the first update made is the first one registered at A + 2 or later.

A restart while ``HOLD`` is 1 clears the loop state as any restart does (the
integrators, the phase trackers and every path's ``tau`` and pending skips), and
the loops then stay at that cleared state until ``HOLD`` is cleared. ``HOLD``
itself is a register: a restart and the core reset keep it, and the AXI reset
clears it. It is the one register that the synchronized reset clears at once, an
edge ahead of the others; by the time a request is accepted after the reset, RUN
is 0 and the core has been flushed, so the difference cannot be seen at the
ports or registers. ``HOLD`` changes neither of the two latency figures below
(west sample to east symbol, decision to applied phase).

AXI timing
----------

Edges here are ``clk`` edges, as elsewhere. A request is taken at the ``aclk``
edge A at which its handshake completes (valid and ready both high), and the
following ``aclk`` edges are A + 2, A + 4 and so on.

The slave takes a request only while it is idle, with no request in flight and
no response waiting. At an ``aclk`` edge at which it is idle and sees
``AWVALID`` and ``WVALID`` both high, it raises ``AWREADY`` and ``WREADY``
together for one ``aclk`` cycle. The address and data handshakes of a write
therefore always complete together, at the next ``aclk`` edge, whether the
master raises the two valids together or apart. A valid that waits alone is not
taken. ``ARREADY`` is raised in the same way from ``ARVALID`` when no complete
write waits.

Each response comes at a fixed edge after A:

.. list-table::
   :header-rows: 1

   * - Request
     - Response registered
     - Response handshake, ready high
   * - Write, any address
     - ``BVALID`` at A + 2
     - A + 4
   * - Read of 0x000 to 0x3FC or 0x800 to 0xFFC
     - ``RVALID`` and ``RDATA`` at A + 2
     - A + 4
   * - Read of a path register, 0x400 to 0x7FC
     - ``RVALID`` and ``RDATA`` at A + 6
     - A + 8

``BREADY`` or ``RREADY`` low does not delay the response but holds it.
``BVALID``, or ``RVALID`` with ``RDATA``, stays high and unchanged until the
first ``aclk`` edge at which the ready is high, however long that takes. No
request is taken while a response waits. The slave can raise a ready again at
the ``aclk`` edge after the response handshake, so the next request is taken 4
edges after it at the earliest.

A write acts in the ``clk`` cycle after A. A top register holds the written
value from edge A + 1, and a path register two edges later (see the path
partition). A read taken at A returns a top register as held between edges A
and A + 1, and a path register as held between edges A + 3 and A + 4. A write that restarts the core is written at w = A + 1 in the sense
of the restart rule, including a ``PATH_OFFSET`` write, whose restart comes
from the top, so the first west sample accepted after it is the one captured at
edge A + 4. For example, with samples every cycle, no offset and no deskew, the
first east word after a write of ``RUN`` from 0 to 1 is registered at A + 27.

Processing
----------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift (rounds
towards minus infinity). ``sat_n(x)`` clamps x to the signed n-bit range.

**Symbol slots and window.** Path k keeps the last six read samples in a window,
``x[r-5]`` to ``x[r]`` after the read of sample r. An advance at which ``m``
(before the increment) is even is a *symbol slot*, in every path at once, since
``m`` is common to all paths while the offsets differ. Its reference sample is
``c = r - 3``. A path whose window does not yet hold six samples read since the
restart (``r < 5``) gives no ``xo`` at a slot, and a path acts on its ``xi``
words only in a cycle in which all four ``xi`` valids are high. The first symbol
is therefore made at the first slot at which every path has ``r >= 5``.

**Phase.** Each path holds a phase ``tau``, 16 bits signed, in units of 1/4096
sample, and a count of pending slot skips, 4 bits. Both are cleared at a
restart. Each phase update from the top adds ``phase_step`` to ``tau`` and
``phase_skip`` to the pending count. At a symbol slot:

- if the pending count is nonzero, it is decremented and the slot produces no
  symbol;
- otherwise the slot produces a symbol interpolated at sample position
  ``c + tau/4096``, with base ``b = tau >>> 12`` (always -1, 0 or 1) and
  ``mu = (tau mod 4096) >>> 2`` (10 bits).

**Cubic Farrow interpolator (Lagrange).** With ``p[i] = x[c + b + i]`` for
i = -1, 0, 1, 2, separately for I and Q (12-bit signed):

.. code-block:: text

   a3 = -p[-1] + 3 p[0] - 3 p[1] + p[2]
   a2 = 3 p[-1] - 6 p[0] + 3 p[1]
   a1 = -2 p[-1] - 3 p[0] + 6 p[1] - p[2]
   a0 = 6 p[0]
   h2 = a2 + ((a3 * mu) >>> 10)
   h1 = a1 + ((h2 * mu) >>> 10)
   h0 = a0 + ((h1 * mu) >>> 10)
   z  = sat_10((h0 * 683 + 8192) >>> 14)

``z`` is the interpolated sample scaled to 10 bits (h0 is six times the
interpolated 12-bit value, and 683/16384 is close to 1/24). Path k's ``z`` (I
and Q) is its exchange output ``xo``, and every path receives the ``xo`` of all
four.

**Equalizer row.** Path k keeps the last ``TAPS`` exchange words of every
antenna, ``u[a][t]`` for t = 0 (newest) to ``TAPS - 1``, cleared to zero at a
restart. They shift when all four ``xi`` valids are high. With ``W = COEF[a][t]`` (real ``wr``, imaginary ``wi``) and
``u = (ur, ui)``:

.. code-block:: text

   accR = sum over a, t of (wr * ur - wi * ui)
   accI = sum over a, t of (wr * ui + wi * ur)
   yI   = sat_10((accR + 512) >>> 10)
   yQ   = sat_10((accI + 512) >>> 10)

**Slicer.** 256-QAM, 16 levels an axis, levels at ``64 i - 480``. The index of
each axis is ``(y + 512) >>> 6`` (always 0 to 15), and the level used by the
detector is ``d = 2 i - 15``. ``str_soft = {yI, yQ}``, ``str_dec = {iI, iQ}``.

**Mueller-Muller detector.** With ``y[n-1]`` and ``d[n-1]`` from the previous
symbol of the stream (zero after a restart):

.. code-block:: text

   e   = yI[n] dI[n-1] + yQ[n] dQ[n-1] - yI[n-1] dI[n] - yQ[n-1] dQ[n]
   ted = e >>> 4            (12-bit signed, no saturation needed)

**Decoupling matrix.** With the four stream errors ``ted[s]`` of one symbol:
``ea[a] = (sum over s of DMAT[a][s] * ted[s] + 512) >>> 10`` (16-bit signed).

**Loop filter.** Per antenna, with integrator ``v[a]`` (32-bit signed, zero
after a restart) and the phase tracker's ``T[a]`` as the previous update left
it:

.. code-block:: text

   step[a] = sat_16((KP[a] * ea[a] + v[a]) >>> 10)    (v before this update)
   v[a]    = sat_32(v[a] + KI[a] * ea[a]),  or 0 if T[a] = -4096 and that sum is negative

The integrator is the loop's estimate of the sampling-clock frequency offset,
and software reads it at ``LOOP_INTEGRAL[a]``. While the tracker holds the
antenna at the lower end of its range the integrator does not go below zero:
the block follows only a transmitter whose symbol rate is at most half the
sample rate (below), so a negative integrator there is wind-up, and it would
carry the loop past its lock point once the antenna left the end.

**Lock.** Each loop keeps an error level ``g[a]`` (16-bit unsigned, in 1/256 of
an ``ea`` LSB, 8192 after a restart) and a lock flag ``L[a]`` (clear after a
restart). At each update, after the filter:

.. code-block:: text

   g[a] = g[a] + min(|ea[a]|, 255) - (g[a] >> 8)
   L[a] = 1 if g[a] < 2816,  0 if g[a] > 3840,  unchanged otherwise

The level is the error's mean magnitude over about 256 updates. With one
antenna a stream and ``KP`` up to 400, a loop at its lock point gives a level
of about 4 to 10 error LSB at 29 to 39 dB, and one that is still wandering
about 16, so the antenna locks below 11 and unlocks only above 15. Higher
gains and the residual interference of a mixing channel raise the level of a
locked loop towards the threshold. Neither the level nor the flag is visible
in a register.

**Phase tracker.** The top keeps a copy ``T[a]`` of each path's phase, zero
after a restart, two counts of the updates that pushed the antenna below the
lower end, ``c[a]`` (0 to 16) of those in a row and ``p[a]`` (0 to 512) of
those since it last lay half a sample above that end, both zero after a
restart, and a reference antenna ``R``, none after a restart. Lock points repeat every symbol (8192),
and the range -4096 to 8191 holds one or two lock points of each antenna. Two
antennas whose phases differ by more than half a symbol (4096) lie on two
symbols, and their streams are a symbol apart. Each update first updates the
reference from the lock flags as this update leaves them, and then brings the
antennas to one symbol, from ``T``, ``c`` and ``p`` as the previous update
left them:

.. code-block:: text

   R: kept while L[R] = 1, else the first a, in the order 0 to 3, with L[a] = 1,
      else none
   D[a] = T[a] - T[R];  above: D[a] > 4096;  below: D[a] < -4096;  near: neither
   held apart: L[a] = 1 and either above with T[a] < 4096 or below with T[a] >= 0
   stopped: c[a] = 16, or p[a] = 512 and T[a] = -4096
   anchored: some antenna with L = 1 has T >= 0

   with no reference:  J[a] = 0
   otherwise the first of these rules that applies:
     0. some antenna is held apart: J[a] = 0, and the first such antenna, in
        the order 0 to 3, is R for the next update
     1. J[a] = -1  if L[a] = 1 and above;  J[a] = +1  if L[a] = 1 and below
     2. J[a] = +1 for every T[a] < 0,  if every near antenna has T < 0 and one
        near antenna has L = 0 and is stopped
     3. J[a] = +1  if L[a] = 0, stopped, and either below or anchored
        J[a] = -1  if L[a] = 0 and T[a] = 8191
   J[a] = 0 for every a while HOLD stops the update (no update is made, and R
   stays as it is)

and then:

.. code-block:: text

   q[a] = T[a] + 8192 J[a] + step[a]
   c[a] = min(c[a] + 1, 16) if q[a] < -4096, else 0
   p[a] = min(p[a] + 1, 512) if q[a] < -4096, 0 if q[a] >= -2048, else unchanged
   q[a] = q[a] clamped to -4096 .. 8191 (clamping sets STATUS.CLAMP[a])
   F    = every a with |(T[a] + 8192 J[a]) - (T[R] + 8192 J[R])| <= 4096,
          with R of this update, or all four with no reference
   skip = 1 if q[a] >= 5120 for every a in F, or q[a] = 8191 for some a in F
          with L[a] = 1 (some a with no reference), else 0
   T[a] = q[a] - 8192   if skip = 1 and q[a] >= 4096
          q[a]          otherwise
   phase_step[a] = T[a](new) - T[a](old);   phase_skip = skip

``T[a] + 8192 J[a]`` always lies within -4096 to 8191, so every path's ``tau``
stays within that range. ``J[a] = +1`` moves antenna a one symbol later and its
stream drops one symbol; ``J[a] = -1`` moves it one symbol earlier and its
stream repeats one.

The reference is the antenna that has stayed locked longest, and the locked
antennas define the symbol that the streams carry. A locked antenna on
another symbol is moved to the reference's (rule 1). Where its phase would
leave the range, it takes over as the reference instead (rule 0), since the
lock points can then lie in the range on its symbol only, and the next update
moves the other locked antennas to its symbol. Rule 2 acts when the antennas
on the reference's symbol all lie below zero and the lower end stops one that
has not locked: its lock point lies below the range, and every antenna moves
up to the symbol where all four lie inside it. An antenna that has not locked
is otherwise left to acquire, and moves only when the lower end stops it, or
the upper end on any symbol (rule 3). The lower end moves it up one symbol
when it stops it on another symbol than the reference's, or on the
reference's while a locked antenna lies at zero or above: with delays less
than a sample apart, the stopped antenna's lock point on that antenna's
symbol cannot lie below -4096, so it lies inside the range one symbol up. A
locked antenna whose lock point lies just below -4096 stays held at the lower
end, a few hundredths of a sample from it.

The lower end stops an antenna once it has pushed the antenna back 16 updates
in a row, as it does where the lock point lies just below the range, or when
the antenna lies at the end after 512 pushes without rising half a sample
above it. The second count serves a lock point further below the range than
the detector's pull-in on full 256-QAM, where the errors carry the antenna
back from the end now and then and never 16 times in a row. Its length
leaves a loop that follows a slow transmitter the time to learn the rate at
the end, while its lock point rises into the range; and since it stops the
antenna only at the end, an antenna that has risen from the end to a lock
point inside the range is not moved for pushes that lie behind it.

A skip drops one symbol slot in every path. The antennas at 4096 or above move
back one symbol with it, so their interpolation points stay where they were,
and an antenna below 4096 keeps its phase and so moves on one symbol. The skip
follows the antennas on the reference's symbol. It waits until all of them lie
a quarter of a sample (1024) past 4096, so they land at -3072 or above, and
noise at a lock point near either end of the range never carries the loops
across it and back. A locked antenna of that group that reaches the upper end
takes the skip at once. Locked antennas whose delays differ by less than one
sample all lie at 4096 or above by then, so none of them moves on. An
antenna that has not locked moves down alone at the upper end, since it can
lie anywhere and would make the skip move a locked antenna on. This follows a
transmitter whose symbol rate is at most half the sample rate, with no limit
on the accumulated offset.

Together these rules give what the streams need. Four antennas whose delays
differ by less than one sample settle on one symbol once they have locked,
whatever those delays and with or without a rate offset within the loops'
pull-in, which lets the streams reach the east port aligned. A locked stream
keeps consecutive symbols at every skip and while other antennas acquire. It
drops or repeats a symbol only when it is moved onto one symbol with another
locked antenna, by rule 1 or after rule 0, or by rule 2, which can happen
only while an antenna that has not locked lies at the lower end with its lock
point below the range, and a stream that locked first is moved too when a
later antenna takes over as reference. A stopped antenna lies at -4096, so no
locked stream moves while the four antennas lie on one symbol and none lies
at the lower end.

**Acquisition.** The decision-directed detector pulls a loop in from less than
a tenth of a sample on full 256-QAM, but from most of a sample on the four
corner points. A loop that restarts from zero phase therefore needs a
preamble of corner-point symbols to reach its lock point from an arbitrary
delay; the project's cases send 500 with ``KP`` 400 and ``KI`` 8. A loop that
starts about half a symbol from its lock point (one sample early or late) can
still miss it within 500, as can a loop without a preamble, and it then
wanders, for thousands of symbols at times, before it locks. The streams of
antennas that have not locked can drop or repeat symbols. An antenna that
wanders to the lower end where its lock point lies below the range is moved
to the symbol on which that point lies inside it once the end stops it, and
then locks there. An antenna is brought to the others' symbol once it has
locked, and the antennas that locked first keep theirs.

**Deskew delay lines.** The symbols since the restart are numbered j = 0, 1, ...
over all produced symbols (the four streams are produced together). At symbol j
the top stores every stream's word and outputs, for each stream k, the word of
symbol ``j - DESKEW[k]``. East words are valid only from symbol ``j = max over
k of DESKEW[k]`` on.

**Framer.** The top counts valid east words in a frame count, zero after a
restart. A valid word is *absorbed* while a slip is to be taken: the slip count
is decremented and the frame count does not move. Otherwise the word carries
``frame = 1`` if the count is 0, and the count then advances, wrapping to 0 after
the word at which ``count + 1 >= FRAME_LEN``.

Timing
------

The pipeline timing is part of the specification because the loop's behaviour
depends on it. Relative to the edge F at which a symbol slot loads the Farrow
input register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - F - 4
     - the input register captures the sample whose arrival completes the advance
   * - F - 3
     - the advance: history write and read
   * - F - 2
     - history read data registered
   * - F - 1
     - window shifted
   * - F
     - Farrow input register loaded (symbol slot)
   * - F + 4
     - ``xo`` registered in every path
   * - F + 5
     - ``xi`` registered in every path
   * - F + 9
     - equalizer output
   * - F + 10
     - slicer output, ``str`` of the path registered
   * - F + 11
     - ``ted_err`` registered; delay-line write in the top
   * - F + 12
     - delay-line read; detector errors registered in the top
   * - F + 13
     - east word registered at the east ports
   * - F + 15
     - decoupled errors registered
   * - F + 16
     - loop filter registered
   * - F + 17
     - ``phase_step`` registered in the top (phase tracker)
   * - F + 18
     - ``phase_step`` registered in every path
   * - F + 19
     - ``tau`` and the pending skips updated

So the update made from the symbol loaded at F is used by every slot whose load
edge is F + 20 or later. This rule is exact with gaps at the west, during which
several updates can arrive between two slots.

Latency figures, with ``PATH_OFFSET`` = o and the deskew d:

- West sample to east symbol: the sample used as ``p[0]`` is captured
  22 + o + 2d edges before the east word at the oldest base (b = -1) and 20 +
  o + 2d at the newest (b = 1), with samples every cycle. The limit is 25 beyond
  the offsets. For the east word output at symbol j, which carries symbol
  j - d, each slot dropped by a skip between the two adds 2 edges.
- Decision to applied phase: the decision is registered at F + 10 and used at the
  slot loaded at F + 20, 10 edges, with samples every cycle. The limit is 12.
- Symbol throughput: one symbol every 2 cycles with samples every cycle.

Path partition ``jtr_path``
---------------------------

The top instantiates four copies, ``u_path0`` to ``u_path3``, and path k
serves antenna k and stream k.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Datapath reset, driven from a register in the top (reset and flush)
   * - ``cfg_rst_n``
     - in
     - 1
     - Configuration reset, synchronous, from a register in the top
   * - ``ant_iq``
     - in
     - 24
     - Own antenna's samples
   * - ``ant_valid``
     - in
     - 4
     - All four antennas' valids
   * - ``xo_iq``, ``xo_valid``
     - out
     - 20, 1
     - Interpolated sample (I in 19:10), to every path
   * - ``xi_iq``, ``xi_valid``
     - in
     - 80, 4
     - All four paths' ``xo``, antenna a in bits 20a+19 to 20a
   * - ``str_soft``, ``str_dec``, ``str_valid``
     - out
     - 20, 8, 1
     - Stream k to the top's delay line
   * - ``ted_err``, ``ted_valid``
     - out
     - 12, 1
     - Timing error of stream k
   * - ``phase_step``, ``phase_skip``, ``phase_valid``
     - in
     - 16, 1, 1
     - Phase update of antenna k
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 6, 24
     - Configuration write; path register index in ``cfg_addr``
   * - ``cfg_rdata``
     - out
     - 24
     - Register at ``cfg_addr``, registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in/in/out
     - 1, 2, 2
     - Scan

Every data port is registered next to its pin. The top drives ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` from registers and decodes the path from the
address; ``cfg_we`` is high for one cycle in the selected path only. The path
applies a write two edges after the top's register, and ``cfg_rdata`` shows the
register at ``cfg_addr`` two edges after it is driven.
