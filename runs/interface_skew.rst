Interface skew after the scan reorder
=====================================

After the top's scan chains were reordered (commit eed07c7), flat timing showed
the interface skew over its 150 ps limit at two partitions, while every slack
stayed positive.

.. code-block:: text

   skew u_path1: 0.158 ns over 175 register pairs, worst
     u_path1/u_detector.str_dec[4]$_DFFE_PP_/CLK to u_deskew.g_line[1].u_sram.u_macro/A_CLK
   skew u_path3: 0.151 ns over 176 register pairs, worst
     u_path3/u_regs.cfg_rdata[11]$_DFF_P_/CLK to u_regfile.ack_rdata[11]$_DFFE_PP_/CLK

The top's tree is balanced on placement estimates, which miss each stage's
delay by about 10 ps either way. Along the deep branches the misses add up, so
after routing the top registers that face the partitions spread from -95 to
+120 ps about the top's mean at the slow corner: the register file's read-back
and the detector-error registers late, the delay-line SRAM clock pins and the
scan neighbours of the partitions early. Inside a partition the boundary
registers span about 100 ps. The ECO's trim moved each partition's mean onto
the top's mean, which cannot shrink a spread on the top side, and the best
single shift still left 130 to 151 ps.

The fix (commit after ce638d4, ``flow/jtr_top/eco.tcl``) sizes, on the routed
and extracted layout, first the buffers that feed several of the 58 clock leaves
meeting the partitions and then the leaves themselves, or puts a delay buffer
ahead of a leaf that stays early, before the partition trim. Leaves within
25 ps of the mean are left alone, and slew at the loads stays within 0.2 ns. The
leaves then sit from -44 to +38 ps.

.. list-table:: Flat interface skew in ps, func and shift alike
   :header-rows: 1

   * - Corner
     - u_path0
     - u_path1
     - u_path2
     - u_path3
   * - slow, before
     - 150
     - 158
     - 136
     - 151
   * - slow, after
     - 79
     - 78
     - 87
     - 78
   * - fast, before
     - 88
     - 100
     - 83
     - 72
   * - fast, after
     - 70
     - 65
     - 72
     - 67

The top's setup slack at the slow corner rose from 0.434 to 0.537 ns, and its
hold slack at the fast corner fell from 0.097 to 0.088 ns. The ECO added 24
resized clock buffers, 5 delay buffers and 60 more hold buffers (top cell area
291,037 to 291,899 um2). The partition was unchanged. Two builds from an empty
build folder gave identical databases. The step balances at the slow corner
only, and the fast corner follows.
