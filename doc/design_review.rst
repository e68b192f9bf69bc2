Design review
=============

The plan was reviewed against the requirements before any design work, and a
second set of cases was read against it later. Each entry below gives the
failing case as it stood in the plan, its severity, what we changed, and the
test or run that covers it. The testbench runs are those of *Verification*,
Test plan. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At offset 0 the history read addressed the word written at the same
       edge. The macro has no conflict handling, and the model returned the
       sample written 256 cycles earlier, so the latency read about 275 cycles.
     - serious
     - Reads go to the write count less 1 less the offset (0 to 254), and
       ``jtr_sram_2p`` asserts that its ports never meet.
     - ``offsets`` run (0, 1, 254 and 17), the wrapper's assertion in every
       RTL and netlist run, sign-off fault ``history_collision``
   * - R2
     - The latency budget counted the newest window base and the first half of
       each shared unit. The oldest base gave up to 26 cycles against 25.
     - serious
     - Window cut to one sample either side, main tap at t = 0, delay-line data
       straight into the east register. 22 cycles at the oldest base, 10 from
       decision to phase.
     - ``latency`` run, at both bases, prints both figures
   * - R3
     - After a restart with a large offset, reads returned words from before
       it (X in a four-state run), which reached every integrator.
     - serious
     - Symbol slots start only once the window holds new samples, the east
       valids only once the delay lines hold new symbols, and a restart clears
       all loop state.
     - ``core_reset`` and ``axi_reset`` runs, the four-state run from power-up
       at the largest offsets
   * - R4
     - An AXI reset falling mid-cycle changed coefficients at no timed edge and
       reached the partitions at different times.
     - serious
     - ``cfg_rst_n`` is synchronous in assertion and release and leaves one
       register for all four partitions. Only the AXI slave sees the raw reset.
     - ``axi_reset`` run, reset asserted at three points within the period
   * - R5
     - A request held over two ``clk`` cycles acted twice, and a one-cycle read
       pulse could fall between ``aclk`` edges.
     - serious
     - ``aclk_en`` is registered as the AXI phase. Requests cross by a toggle
       handshake and act once, and read data is held until taken.
     - ``axi`` run, 0 to 3 idle cycles, paths 0 and 3, and the response
       edge of every access in every run (``axi_b_time``, ``axi_r_time``).
       Sign-off fault ``axi_phase_parity`` (enable of the other parity) is
       caught by the ``axi`` run at its first write response, in
       ``signoff run signoff/jtr_top.toml --only
       design,bench,coverage,mutants,faults -j 4`` at commit 29f40bd
   * - R6
     - A one-cycle gap on one antenna put that path half a symbol late for good.
     - serious
     - Each antenna's samples are numbered and written on their own valid, and
       a sample is used once every antenna has delivered it (lead counters).
     - ``gaps`` run, gaps on all four and on one antenna, sign-off fault
       ``lagging_antenna_slip``
   * - R7
     - The top's macro grid used Metal5, which the top may not use for power.
     - serious
     - TopMetal1 straps over each SRAM supply stripe, joined by stacked vias,
       with Metal5 only as via landings.
     - floorplan check of the top's DEF in ``make signoff`` (supply layers),
       sign-off grid and IR checks at the top
   * - R8
     - The outline was sized at 52% of standard cells over the core less the
       SRAM, a measure no tool uses.
     - serious
     - Utilization is standard cells plus SRAM over the core, at the start of
       placement with scan flops in.
     - floorplan check in CI, utilization recorded in ``runs/``
   * - R9
     - The slow Liberty asks up to 1.38 ns of hold on SRAM address pins.
     - minor
     - 1.1 ns budget, SRAM clock slew near 0.2 ns, room for two delay cells an
       input, bit masks tied high.
     - hold reports into every SRAM after the tree and after routing
   * - R10
     - I and Q interpolated in consecutive cycles from the live window used
       different samples.
     - minor
     - The four selected samples and mu are loaded into one input register in
       the slot.
     - every run compares each east word with the model, mu swept by the loop
   * - R11
     - The deskew was not counted among the programmed buffer offsets, so a
       deskew of 4 symbols gave 30 cycles.
     - minor
     - The offsets are the history offset in cycles and the deskew at two
       cycles a symbol.
     - ``latency`` and ``offsets`` runs at several offset and deskew settings

Second review
-------------

These cases were found by reading the plan against the requirements. Each held
for the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A transmitter 1 ppm slow moves the needed phase by 133 samples a
       second, so a phase accumulator with fixed stops runs into them within
       23 ms and stays there with valid but wrong output.
     - serious
     - The top tracks every path's phase. When all four have moved past one
       sample it moves all four back by a symbol together and the next slot is
       dropped. The west port must deliver at least two samples a symbol.
     - ``skip`` run (transmitter 0.5% slow, many skips)
   * - S2
     - With the cycle dropped on all paths when one valid is low, three
       antennas lose a sample and the fourth is stored one sample late.
     - serious
     - As R6: samples are written on their own valid and used by number.
     - ``gaps`` run
   * - S3
     - Phase steps arriving during a west gap were either lost (one input
       register) or added once per slot (repeated), and the model could
       disagree with the RTL.
     - serious
     - Each update is added once when it arrives, and a slot uses all that
       arrived by a fixed edge (F + 20). The rule is in the specification and
       the model.
     - ``gaps`` run, bit-exact against the model, sign-off fault
       ``phase_step_per_slot``
   * - S4
     - After an offset write the old phase was kept, so a loop near its stop
       could settle half a symbol off and saturate.
     - serious
     - An offset or deskew write restarts the core, which clears the phase and
       loop state, and the loop reacquires from zero phase.
     - ``frame`` run (offset write restarts the stream), ``offsets`` run
   * - S5
     - The frame marker counted from the restart, so it could not be aligned
       with the transmitted frames without restarting the output.
     - serious
     - ``FRAME_SLIP`` delays the following markers by a programmed number of
       symbols on all four streams, without a restart. The count starts at the
       first valid east word after a restart.
     - ``frame`` run

Closure
-------

These cases were found by reading the signed-off layout and its views against
the bus plan and the hand-off. None needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 22 top nets, one a clock branch, crossed ``u_path1`` and two other
       partitions on TopMetal1 between the partition's supply straps, which
       the bus plan did not allow.
     - serious
     - TopMetal1 routing blockage over each partition, and the delay-line
       SRAMs moved to 20.16 um from the east edge, which widens the spine
       from 139 to 179 um.
     - ``make bus-routes`` (fails on any top wire in a partition), picture of
       the top's TopMetal1
   * - C2
     - ``aclk`` was a 50% clock in the SDC, while the gate passes only
       ``clk``'s high phase (3.759 ns of 15.036 ns).
     - minor
     - Generated clock with edges 1, 2 and 5 of ``clk``. Every ``aclk``
       register takes the rising edge.
     - sign-off ``slack`` and ``clocks`` of the top, ``make flat-timing``
   * - C3
     - The top's SDC takes its port budgets' reference register from a
       procedure of the sign-off tool, which a chip flow does not have.
     - serious
     - The hand-off also carries the SDC of each mode written out resolved,
       with the reference pins named.
     - ``make handoff`` (resolved SDC in the manifest)
   * - C4
     - Flat timing read the SDC before the parasitics, so the port budgets'
       reference register was picked on unextracted clock arrivals.
     - minor
     - Parasitics first, as sign-off reads them.
     - ``make flat-timing``, ``make check-views``
   * - C5
     - The partition's timing views and abstract were never compared with
       the routed partition and flat timing.
     - serious
     - Views compared bus by bus with flat timing (20 ps limit, two listed
       exceptions from the port budgets' reference), abstract read back and
       compared with the routed partition.
     - ``make check-views``, ``make check-lef``, each with a selftest

Loop hold review (release 1.3)
------------------------------

The loop hold change was reviewed against the requirements, the plan (with its
Loop hold ECO section and table) and the change's specification, by working
edges, resets, reads and the layout plan through them. No case showed wrong
function. The table keeps the findings, and the record of the ECO
(``runs/eco2.rst``) gives the figures of the runs named here. Sign-off plays
the ``hold`` run as the second half of its run ``test=integral,then=hold``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The table named the clock leaf, reset copy and scan enable net of the
       new register without their loads, so a full leaf of eight could have
       gone to nine, and its other registers' arrival would move with no
       resize left to correct it.
     - minor
     - The table gives every joined net's loads before and after. The leaf
       of ``u_regfile.run`` goes from 6 to 7 loads, the reset copy from 6 to 7
       and the scan enable net from 5 to 6.
     - ``make top13-plan``, and the clock figures of the ECO'd top
   * - H2
     - The router may rip up the clock trunk's nets beside the new wires, and
       the 1.3 targets held no clock figure. In 1.1 new wires beside the trunk
       delayed the top's registers by 33 to 45 ps.
     - minor
     - The clock targets are measured on the ECO'd top. The router rerouted
       two signal neighbours and no clock net.
     - ``make clock-figures`` and ``make clock-coupling`` on the 1.3 top,
       sign-off ``clocks`` and ``goals`` (nets rerouted)
   * - H3
     - ``HOLD`` is cleared at once by the synchronized reset, an edge ahead of
       the other registers, which the AXI reset paragraph did not allow for.
       The clear is a new recovery and removal check, and it must stay
       inactive in test mode.
     - minor
     - The specification states the one-edge difference and why it cannot be
       seen. The reset copy is a buffer of the synchronized reset, which
       ``test_mode`` holds inactive.
     - sign-off ``slack`` (recovery and removal), scan shift simulation
       through chain 2, ``axi_reset`` and ``hold`` runs
   * - H4
     - The random comparison cannot reach a top read of address 0 with
       ``HOLD`` set, so the readback's three cells and their decode nets rest
       on no pattern. A wrong polarity on the top load would pass it.
     - serious
     - The ECO'd netlist is proved equal to the patched RTL register by
       register, ``ack_rdata[1]`` included, and the bench reads ``CTRL`` with
       ``HOLD`` set.
     - ``make top13-equivalence`` (with a selftest on a readback mux
       selected by the wrong net), sign-off ``rtl`` and ``equiv``,
       ``hold`` run
   * - H5
     - The plan named no model change and no bench case, so a fault of the
       patched RTL itself could not be caught by a comparison with its own
       synthesis.
     - serious
     - The model and the ``hold`` run are patches in ``eco/``, written from
       the specification, and the ECO configuration plants two faults of its
       own.
     - ``hold`` run, sign-off ``bench``, ``mutants`` and ``faults``
       (``hold_one_antenna``, ``hold_wrong_bit``)
   * - H6
     - Updates come at most every second edge, so "the first update stopped
       is the one registered at A + 2" names an update that need not exist.
     - minor
     - The text says the first update registered at A + 2 or later.
     - ``hold`` run
   * - H7
     - The plan said ten masks could change, while Metal1 to Metal5 and Via1
       to Via4 are nine.
     - minor
     - Nine.
     - sign-off ``frozen``

Speed grade review (release 2.0)
--------------------------------

The plan's section Speed grade 146.3 MHz and the probe were reviewed against
the requirements, the specification with both grades' locked limits, the
configurations and constraints, the RTL of the units it names and the top's
clock and spare scripts. Nothing was built for the review. The table keeps the
findings and how each was settled; the run record of the release
(``runs/grade_146.rst``) gives the figures of the runs named here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The probe said that flat on the routed 1.3 top only the equalizer
       fails, from a report that lists the worst ten endpoints. The top's
       loop filter (``kp`` into ``step`` -0.296 ns) and every Farrow stage
       fail or nearly do.
     - major
     - The probe record lists every failing endpoint from a second session,
       and the plan drops "the top needs no retiming" in favour of the clock
       stage's fixes for the loop paths.
     - ``runs/grade_146_probe.rst``; ``make flat-timing`` on the 2.0 top
   * - G2
     - The Farrow stage 3 move as written could not work: every term but the
       ``p0`` term depends on ``h1``, stage 2's own result.
     - major
     - The plan no longer claims that move; the Farrow's retiming and its
       figures stand in the run record.
     - ``make retimed-equivalence``, the bench at both grades, flat timing
   * - G3
     - The stage 1 move covered the Q half only, since I's points are chosen
       in the load cycle itself, and missed the ``mu`` path.
     - major
     - As G2.
     - As G2
   * - G4
     - The one-tap rule leaves the phase tracker, which takes all four loops'
       steps, crossing taps.
     - minor
     - Stated in the plan; the flat run lists the cross-tap paths that stay.
     - ``make flat-timing``, ``make path-record``
   * - G5
     - Two complete clusters beside the loop filter leave room for one
       change like 1.3's only, since it took the one mux of three clusters, and
       the check did not test the rule.
     - major
     - Three complete clusters within 200 um of every loop filter register,
       placed after global placement; ``make spare-cells`` fails a register
       with fewer.
     - ``make spare-cells`` and its selftest
   * - G6
     - The committed partition budget had not been placed.
     - minor
     - The partition was laid out with the committed budgets before the RTL
       changes.
     - ``runs/grade_146.rst``
   * - G7
     - The stages that take time had no figures, and the register cost was
       not given.
     - minor
     - The plan gives the round stage's slack and the equalizer's added
       register bits a path (100 in the first form, 64 in the second); the
       record gives each stage's slack before and after.
     - ``runs/grade_146.rst``
   * - G8
     - A buf_4 floor on register taps makes small taps earlier, against the
       1.2 finding.
     - minor
     - An early tap gets a delay stage ahead of it, which the trim may size
       down to buf_1; the trim balances every register of a tap.
     - ``make clock-figures``
   * - G9
     - The clock stage had no access to the trial placement.
     - minor
     - The spare stage writes each loop's tap from the placed registers to
       ``loop_taps.txt``, which the clock stage reads.
     - The top's clock stage, which stops unless the file names a tap for
       each of the four loops; the loop paths' flat slack (``make
       flat-timing``)
   * - G10
     - The bus plan and the flat checker still used the 7.518 ns share of the
       exchange (3.7 ns).
     - major
     - The checker derives the exchange limit from the grade's period and
       the budgets (2.945 ns at 6.835 ns, 2.262 ns at 7.518 ns); the bus plan
       is brought up to date from the 2.0 top.
     - ``make flat-timing`` at both grades and its selftest
   * - G11
     - Some boundary figures were unsupported, and the top's side of the
       4.5 ns reset budget was not worked out.
     - minor
     - Every input that comes from a register of the top or of a partition has
       4.5 ns, and flat timing gives each bus's slack in every placement at
       both grades.
     - ``make flat-timing``, ``GRADE=133``
   * - G12
     - The placed-timing target of 5% of the period was missing.
     - minor
     - Stated in the plan, read from the flow's ``8_grt`` summary.
     - ``runs/grade_146.rst``
   * - G13
     - The equivalence of the retimed units named no method.
     - minor
     - A proof from reset against the fold commit's source, with a
       spoilt-unit case that must fail. The equivalence checker with free
       registers gave no answer on either unit, so formal property checking
       on a miter of the two RTL forms stands in (*Plan*, Retiming at fixed
       latency).
     - ``make retimed-equivalence`` and its selftest
   * - G14
     - Hold, SRAM hold, shift and the AXI crossings were not in the plan.
     - minor
     - Flat timing of both modes at slow and fast, at both grades.
     - ``make flat-timing``, ``GRADE=133``, sign-off ``slack``
   * - G15
     - Flat timing and the clock figures at 133 MHz were not planned.
     - minor
     - ``make flat-timing GRADE=133`` is a sign-off item; the clock figures
       do not depend on the period.
     - ``make signoff``
   * - G16
     - The specification gave only the 133 MHz clocks.
     - minor
     - The specification's clock table gives both grades.
     - *Interface and behaviour*, Clocks and resets
