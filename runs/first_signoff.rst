First whole sign-off of both levels
===================================

``make signoff`` at commit eed07c7 ran the whole sign-off of ``jtr_path`` and
then ``jtr_top``, followed by our own checks. Every layout, timing, deck and
equivalence check passed at both levels. The misses were these:

.. list-table::
   :header-rows: 1

   * - Item
     - Seen
     - Cause
     - Fix
   * - ``jtr_path:gatesim``, 22 items
     - ``jtr_decouple.sv:54: Assertion failed`` from all ones and from random
       starts, at 4 ns
     - The symbol-spacing assertion (and the SRAM wrapper's port assertion)
       judged the power-up state at the first clock edge, before the resets
       had acted through the reset register.
     - Both assertions check at the falling edge (34d8ed5), and the bench's
       resets fall 1 ns into each run (0406bd7). Gate-level runs of the
       partition then passed 22 of 22.
   * - ``jtr_top:gatesim``, ``power``, ``ir``
     - ``BENCH FAIL ... scan_out_low: scan_out 40 in functional mode`` on the
       routed top
     - The bench held the scan outputs low in functional mode, which is true
       of the RTL only. The stitched chains drive them.
     - Check removed from the bench (2bf1b8a).
   * - ``jtr_top:levels``
     - the partition's report says FAIL and its RTL changed since
     - follows from the two rows above
     - a new run of both levels
   * - ``*:record``
     - ``runs/signoff.csv has no row``
     - first whole run
     - a run with ``--record``, committed
   * - flat-timing (own)
     - interface skew 158 ps at ``u_path1`` and 151 ps at ``u_path3``, against
       150
     - The top's scan chains were reordered (next row), and the new layout moved
       the register file's and the delay lines' clock arrivals. The clock trim
       aligns each partition's mean with the top's mean, which does not bound
       the worst pair.
     - see the next record
   * - check-floorplan (own)
     - 8 top chains not stitched
     - The checker still traced the old chain order.
     - It follows the chains into each partition first.

Before this run, ``--only logic`` at the top had failed ``equiv`` and ``rtl``
on the eight partition ``scan_in`` pins, which the top's chains fed from a top
segment while the RTL wires them to the ``scan_in`` ports. The chains now enter
each partition straight from their port, with the top segment after it
(commit eed07c7), and both checks pass. The same run needed the allow list for
the AXI outputs that are constant (responses, the upper byte of read data) and
the inputs that are not read (address bits 1:0, ``WSTRB``, the upper byte of
write data), as the specification makes them, and a reset crossing entry for
the AXI slave's own synchronizer.
