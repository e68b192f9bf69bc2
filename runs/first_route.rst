First route of both levels
==========================

Commit 11d8902 took both levels through the clock tree, routing and GDS. The
partition needed no ECO. Sign-off ``--only timing,layout`` passed on both
(15 checks each).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Clock skew
     - Port skew
     - Power
     - IR drop
   * - jtr_path
     - +0.177
     - +0.054
     - 0.143
     - 0.079
     - 24.8 mW
     - 0.05%
   * - jtr_top
     - +0.377
     - +0.077
     - n/a
     - n/a
     - 21.0 mW
     - n/a

Runs that decided something:

- The router never stops on overflow by itself. It routes the upper layers off
  their tracks and only warns. The flow now stops on that warning, and a crowded
  trial run was seen to stop.
- The top overflowed along the partitions' east pin edge even with no layer
  adjustment. Adjustments of 0.3, 0.3 and 0.1 on the top's lower layers gave a
  clean global route. Some top nets now cross the east end of ``u_path1`` on
  TopMetal1, which the bus plan did not foresee.
- Skew at the partition interfaces was 0.22 to 0.25 ns at first, because the
  top's tree lined up each partition's latest register. The tree now aims the
  mean of the view's clock paths at the top's mean, the top's tree has a skew
  bound of 0.05 ns, and the top's ECO trims the partition clock branches on
  extracted parasitics. Flat skew is now 59 to 123 ps against 150.
- The top routed at -0.010 ns of setup after extraction. A 0.10 ns setup margin
  in the repair at global route fixed it.

Flat timing (``make flat-timing``, both levels' routed netlists and SPEF): func
slow setup +0.277 ns, func fast hold +0.061 ns; shift slow setup +27.34 ns, shift
fast hold +0.061 ns.

Not run at this commit: DRC and LVS, gate-level simulation, and a whole sign-off
of either level.
