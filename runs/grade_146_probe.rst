Probe of the 146.3 MHz grade
============================

Before any RTL change we placed the folded 1.3 RTL at 6.835 ns at both levels
and timed the routed 1.3 top flat at the same period. Scan flops, clock gates,
5% OCV and the 0.22 ns setup uncertainty were in every run, and every figure is
from the slow corner.

The placement runs used the sources of commit 9d5eddc (the 1.3 patched copy,
file for file) with the 1.3 constraints, the clock at 6.835 ns and the AXI
clock at 13.670 ns, and the layout stages 1 to 5 of the 1.3 flows (4 threads).
The top was placed with the 1.3 partition's views. The failing endpoints come
from ``scripts/probe_endpoints.tcl`` on each stage's database (``make
probe-jtr_path PROBE_STAGE=4_gpl`` and so on at later commits), grouped by
``scripts/probe_table.py``. The flat run timed the routed 1.3 top of the
release build of c8a4be7 with its SPEF, in ``scripts/flat_timing.tcl``, at
6.835 ns.

Summary
-------

.. list-table:: Worst setup slack at 6.835 ns, slow corner (ns)
   :header-rows: 1

   * - Level and stage
     - Worst slack
     - TNS
     - Failing endpoints
   * - Partition, global placement
     - -1.510
     - -117.90
     - 450
   * - Partition, after repair
     - -0.360
     - -64.01
     - 345
   * - Partition, after repair, resets at 4.5 ns
     - -0.206
     - -8.02
     - 71
   * - Top, global placement
     - -0.993
     - -49.32
     - 177
   * - Top, after repair
     - +0.389
     - 0
     - 0
   * - Routed 1.3 top, flat with SPEF
     - -0.406
     - -58.11
     - 289

Hold in the flat run was +0.244 ns at slow and +0.061 ns at fast, as at
7.518 ns, since hold does not depend on the period.

Partition
---------

After repair three groups fail, and all three were the partition's longest
paths at 7.518 ns as well.

.. code-block:: text

     slack  ends cells  logic   wire  from -> to
    -0.360    32     7  1.018  0.170  rst_n -> u_history.lead[][]        (and 14 more reset groups)
    -0.360     9    35  6.162  0.028  u_farrow.stage2_mu[] -> u_farrow.z_i[]
    -0.358     9    35  6.162  0.028  u_farrow.stage2_mu[] -> u_farrow.xo_iq[]
    -0.342    12    35  6.064  0.077  u_equalizer.u[][][] -> u_equalizer.imag_ui[]
    -0.342    12    35  6.064  0.077  u_equalizer.u[][][] -> u_equalizer.real_ui[]
    -0.324    13    34  6.175  0.051  u_equalizer.u[][][] -> u_equalizer.imag_ur[]

- **Equalizer multiply-add.** Eight products and their sum in one cycle, into
  ``real_*`` and ``imag_*``: 32 to 35 cells, 6.1 to 6.9 ns of cell delay and
  under 0.09 ns of wire. The unit is logic-limited. At global placement it is
  the worst path of the block (-1.510 ns), and flat on the routed 1.3 top it
  fails by -0.406 ns in all four placements.
- **Farrow stage 3.** The last Horner step, its scaling, rounding and
  saturation into ``z_i`` and ``xo_iq``: 35 cells, 6.2 ns of cells and 0.03 ns
  of wire. Stage 1 (``point`` into ``stage1_h2``, 36 cells) fails at global
  placement by -0.279 ns and is mended by repair here, but not with margin
  (-0.136 ns in the second run).
- **Resets.** ``rst_n`` reaches every register of the partition through seven
  buffers (1.0 ns of cells, 0.17 ns of wire). With the 1.3 budget of 5.5 ns
  outside, 1.335 ns is left for the tree and the recovery check, which is too
  little. The top drives both resets from its synchronizers, and the flat run
  gives those paths +1.58 to +2.30 ns at the partitions' pins, so the budget and
  not the tree is at fault.

In the second run, with the resets at 4.5 ns outside, the reset groups passed
and ``xi_valid`` into ``u_equalizer.first`` failed by -0.206 ns: the four
exchange valids are ANDed into the row's start, which enables every history
and weight register through clock gates. The exchange also comes from
registers over at most 1.68 ns of the top's wires (flat run), so it can leave
the partition more than 1.335 ns as well.

Top
---

At global placement the loop filter's update paths fail (``step`` into the
phase tracker by -0.993 ns, the integrators by -0.565 ns, the gains into the
integrators by -0.452 ns), with the register file's read data and the
decoupling matrix. All are logic paths of 12 to 34 cells with 0.02 to 0.26 ns
of wire, and repair meets them all with +0.389 ns left. The synthesis of the
top at 6.835 ns gates no register of the top (208 bits with late enables,
against 30 bits gated at 7.518 ns), so the trunk's gate tap has no load.

Flat, routed 1.3 top
--------------------

Timed flat with its SPEF, the routed 1.3 top fails in three places. The list
of every failing endpoint came from a second session of the same inputs that
reports each endpoint once (the first session's report shows only the worst
ten); the partitions' four copies are counted together.

.. code-block:: text

     slack  ends  from -> to
    -0.406    32  u_equalizer.u[][][] -> u_equalizer.real_ui[]
    -0.400    20  u_equalizer.weight[][][] -> u_equalizer.imag_ui[]
    -0.304    64  u_equalizer.weight[][][] -> u_equalizer.real_ur[]   (and three more equalizer groups)
    -0.296    15  u_regfile.kp[] -> u_loop_filter.step[]
    -0.122    11  u_decouple.ea[] -> u_loop_filter.step[]
    -0.098    12  u_farrow.mu[] -> u_farrow.stage1_h2[]
    -0.051     1  u_phase_tracker.track[][] -> u_phase_tracker.phase_step[]
    -0.022     6  u_regfile.ki[] -> u_loop_filter.integral[][]
    -0.006     4  u_farrow.stage2_h1[] -> u_farrow.z_i[]
    -0.004     4  u_farrow.stage2_h1[] -> u_farrow.xo_iq[]
    -0.003     4  u_farrow.stage1_mu[] -> u_farrow.stage2_h1[]

- The equalizer fails by up to -0.406 ns in all four placements, as in the
  partition alone.
- The top's loop filter fails once its clock is routed: ``kp`` into ``step``
  by -0.296 ns. At placement with ideal clocks repair met it with +0.389 ns
  left, so the clock skew between register taps takes the difference, as
  ``runs/setup_1.2.rst`` found at 7.518 ns (175 ps on this pair).
- Every stage of the Farrow is near the period once routed: the ``mu`` path
  into stage 1 by -0.098 ns, stages 2 and 3 within 6 ps.

Every boundary of every placement keeps at least +0.906 ns at 6.835 ns (scan
inputs of ``u_path0``), the exchange at least +2.026 ns and the resets +1.580
ns, all against the 1.3 budgets of 5.5 ns outside. The longest exchange route
is 1.675 ns (``u_path1`` to ``u_path3``) and the interface skew 73 to 77 ps.

What was not probed
-------------------

The placed databases were judged on setup at slow alone, without clock trees or
routing. The flat run timed mode func at slow and fast; the shift mode, whose
25 MHz clock does not change, was not timed.
