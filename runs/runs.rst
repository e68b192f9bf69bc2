Runs
====

One line a run that reached a new stage or decided something. Slacks are in ns at
the slow corner (hold at the fast corner after the clock tree), from the flow's
own timer unless the stage is ``signoff``. TNS was 0 wherever the worst slack is
positive. The records named in the last column give the cause and fix.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - 67a7406
     - jtr_path
     - synthesis
     - -0.58 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 222,401
     - ``trial_netlist.rst``
   * - 67a7406
     - jtr_top
     - synthesis
     - -0.63 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 227,957
     - ``trial_netlist.rst``
   * - 92a8d8f
     - jtr_path
     - detailed placement
     - +0.297
     - 0
     - -0.643 (before the tree)
     - 0.099 (placer)
     - n/a
     - 262,950
     - ``trial_netlist.rst``
   * - 92a8d8f
     - jtr_top
     - detailed placement
     - +0.061
     - 0
     - -0.318 (before the tree)
     - 0.099 (placer)
     - n/a
     - 276,948
     - ``trial_netlist.rst``
   * - 11d8902
     - jtr_path
     - detailed route
     - +0.193
     - 0
     - +0.061
     - none
     - 0
     - 269,714
     - ``first_route.rst``
   * - 11d8902
     - jtr_top
     - ECO after route
     - +0.389
     - 0
     - +0.089
     - none
     - 0
     - 291,743
     - ``first_route.rst``
   * - 11d8902
     - jtr_path
     - signoff (timing, layout)
     - +0.177
     - 0
     - +0.054
     - none
     - 0
     - 269,714
     - ``first_route.rst``
   * - 11d8902
     - jtr_top
     - signoff (timing, layout)
     - +0.377
     - 0
     - +0.077
     - none
     - 0
     - 291,743
     - ``first_route.rst``
   * - 03512d1
     - jtr_path
     - signoff (whole)
     - +0.177
     - 0
     - +0.054
     - none
     - 0
     - 269,714
     - ``final_signoff.rst``
   * - 03512d1
     - jtr_top
     - signoff (whole)
     - +0.603
     - 0
     - +0.059
     - none
     - 0
     - 291,899
     - ``interface_skew.rst``, ``final_signoff.rst``
   * - f950de1 less the SRAM move
     - jtr_top
     - global route, stopped on overflow
     - n/a
     - n/a
     - n/a
     - 81 gcell edges, 83 tracks
     - n/a
     - n/a
     - ``closure.rst``
   * - f950de1
     - jtr_top
     - signoff (whole, ``--record``)
     - +0.505
     - 0
     - +0.095
     - none
     - 0
     - 288,912
     - ``closure.rst``
   * - 2123398
     - jtr_path
     - signoff (whole, ``--release``)
     - +0.177
     - 0
     - +0.054
     - none
     - 0
     - 269,714
     - ``release_1.0.rst``
   * - 2123398
     - jtr_top
     - signoff (whole, ``--release``)
     - +0.505
     - 0
     - +0.095
     - none
     - 0
     - 288,912
     - ``release_1.0.rst``
   * - 0586b0f
     - jtr_path
     - signoff (whole, ``--release``)
     - +0.177
     - 0
     - +0.054
     - none
     - 0
     - 269,714
     - ``release_1.0.rst``
   * - 0586b0f
     - jtr_top
     - signoff (whole, ``--release``)
     - +0.505
     - 0
     - +0.095
     - none
     - 0
     - 288,912
     - ``release_1.0.rst``
   * - 14969c5
     - jtr_top_eco1
     - ECO functional stage (trial)
     - -1.030 (after the edits), +0.348 after repair
     - 0
     - +0.101
     - none
     - 0
     - 294,475
     - ``eco1.rst``
   * - 14969c5
     - jtr_top_eco1
     - signoff ``equiv`` against a full synthesis of the patched RTL, default and ``patience = 4``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``eco1.rst`` (64 registers undecided; ECO netlist taken)
   * - 2212d89
     - jtr_top_eco1
     - signoff (whole, ``--record``)
     - +0.373
     - 0
     - +0.101
     - none
     - 0
     - 294,475
     - ``eco1.rst``
   * - f253d90
     - jtr_top_eco1
     - signoff (whole, ``--release``), with ``jtr_path`` and ``jtr_top``
     - +0.373
     - 0
     - +0.101
     - none
     - 0
     - 294,475
     - ``release_1.1.rst``
   * - f5c2c06
     - jtr_top_12
     - signoff (whole), stopped: the netlist reader refused a cell and a net of
       one name (``clk_trunk_aclk``)
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - ``base_1.2.rst``
   * - 538fe55
     - jtr_top_12
     - signoff (whole), first run on a netlist that the sign-off could read
     - +0.740
     - 0
     - +0.078
     - none
     - 0
     - 302,060
     - ``base_1.2.rst`` (electrical ``port_buffers``: ``aclk_en`` unbuffered)
   * - 6937be3
     - jtr_top_12
     - signoff (whole, ``--record``, record not kept), spare clusters in rows
     - +0.836
     - 0
     - +0.094
     - none
     - 0
     - 306,480
     - ``base_1.2.rst``
   * - 9f43c8f
     - jtr_top_12
     - signoff (whole, ``--record``), spare clusters guided by a trial placement
     - +0.519
     - 0
     - +0.094
     - none
     - 0
     - 302,693
     - ``base_1.2.rst``
   * - b701478
     - jtr_top_12
     - signoff (whole, ``--release``), with ``jtr_path``
     - +0.519
     - 0
     - +0.094
     - none
     - 0
     - 302,693
     - ``release_1.2.rst``
   * - 40df9aa
     - jtr_top_13
     - ECO stage on the routed 1.2 top (flow's timer), 6 spare cells, 21 nets
       routed again
     - +0.387
     - 0
     - +0.092
     - none
     - 0
     - 302,693
     - ``eco2.rst``
   * - 763547c
     - jtr_top_13
     - signoff (whole), equiv undecided on 44 bits, 13 bench runs, no record
     - +0.489
     - 0
     - +0.094
     - none
     - 0
     - 302,693
     - ``eco2.rst``
   * - 273a982
     - jtr_top_13
     - signoff (whole, ``--record``), bench in twelve runs, equiv open with a
       ``tool:`` row
     - +0.489
     - 0
     - +0.094
     - none
     - 0
     - 302,693
     - ``eco2.rst``
   * - c8a4be7
     - jtr_top_13
     - release run (``make signoff``, ``--release``): ``jtr_path`` and
       ``jtr_top_12`` SIGNOFF PASS, ``jtr_top_13`` FAIL on ``equiv`` alone
     - +0.489
     - 0
     - +0.094
     - none
     - 0
     - 302,693
     - ``release_1.3.rst``
   * - 9d5eddc
     - jtr_path
     - probe at 6.835 ns: placement with repair (1.3 budgets)
     - -0.360
     - -64.01
     - n/a
     - n/a
     - n/a
     - 244,761 (start)
     - ``grade_146_probe.rst``
   * - 9d5eddc
     - jtr_top
     - probe at 6.835 ns: placement with repair
     - +0.389
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``grade_146_probe.rst``
   * - 5e44e70
     - jtr_path
     - routed at 6.835 ns with the 2.0 budgets, RTL of 1.3
     - -0.044
     - -0.04
     - +0.092
     - none
     - 0
     - n/a
     - ``grade_146.rst``
   * - 1914b4b
     - jtr_path
     - routed at 6.835 ns, retimed RTL, clock trims
     - +0.012
     - 0
     - +0.103
     - none
     - 0
     - 292,343
     - ``grade_146.rst``
   * - 1914b4b
     - jtr_top
     - routed at 6.835 ns, spares after placement, loop taps, trim
     - +0.277
     - 0
     - +0.102
     - none
     - 0
     - 317,329
     - ``grade_146.rst``
   * - 1914b4b
     - jtr_path_146
     - signoff (whole, alone)
     - +0.005
     - 0
     - +0.103
     - none
     - 0
     - 292,340
     - ``grade_146.rst``
   * - 60bb8e9
     - jtr_path_146, jtr_path
     - signoff (whole ``make signoff --record``): SIGNOFF PASS at 6.835 and 7.518 ns
     - +0.005, +0.688
     - 0
     - +0.103
     - none
     - 0
     - 292,343
     - ``grade_146.rst``
   * - 60bb8e9
     - jtr_top_146, jtr_top
     - signoff (same run): SIGNOFF PASS at both grades; own checks fail on the
       partition's start utilization, retimed-unit proof without answer
     - +0.307, +0.990
     - 0
     - +0.084
     - none
     - 0
     - 317,329
     - ``grade_146.rst``
   * - c00ebd9, 235cb2f
     - jtr_path
     - placement (``6_dpl``), second retimed forms and partition synthesis
       settings: start utilization 52.67%
     - +0.207
     - 0
     - -0.630 (before the tree)
     - n/a
     - n/a
     - 322,439 (synthesis, SRAM included)
     - ``grade_146.rst``
   * - 84669a8
     - jtr_path
     - final, ``xo_iq[19]`` failed the final timing after the ECO
     - -0.016
     - -0.02
     - +0.068
     - none
     - 0
     - n/a
     - ``grade_146.rst``
   * - 3f3b9bb
     - jtr_path, jtr_top
     - final; flat: interface skew 177 to 211 ps, then 92 to 93 ps, shift hold
       fixed by ``11_shift``
     - +0.059, +0.279
     - 0
     - +0.099, +0.105
     - none
     - 0
     - n/a
     - ``grade_146.rst``
   * - 58dc7e4
     - jtr_path_146, jtr_path
     - signoff (whole, ``--record``): SIGNOFF PASS at 6.835 and 7.518 ns
     - +0.052, +0.735
     - 0
     - +0.091
     - none
     - 0
     - 273,064
     - ``grade_146.rst``
   * - 58dc7e4
     - jtr_top_146, jtr_top
     - signoff (timing, power, IR, routing and levels, ``--record``)
     - +0.269, +0.952
     - 0
     - +0.094
     - none
     - 0
     - 321,252
     - ``grade_146.rst``
   * - 58dc7e4
     - jtr_top
     - ``make top-equivalence``: the routed 2.0 top equal to its RTL, 1,380 s
       (1,372 s in the checker); its selftest rejected a changed gate in 14 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``grade_146.rst``, ``tools/README.rst``
   * - 58dc7e4
     - jtr_top
     - ``make antenna-strict`` on the merged GDS: no item, 1,797 s; with a
       floor of 50 after the release, worst ratio 199.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``antenna_strict.rst``
   * - 28cf747
     - all four configurations
     - release run (``make signoff SIGNOFF_FLAGS=--release``, clean checkout):
       SIGNOFF PASS at each, every own check passed, 7,793 s; ``.ci/run``
       passed in 727 s
     - +0.052, +0.735, +0.269, +0.952
     - 0
     - +0.091, +0.094
     - none
     - 0
     - 273,064 and 321,252
     - ``release_2.0.rst``
   * - 99fc7f0
     - all four configurations
     - whole sign-off again (``make signoff SIGNOFF_FLAGS=--release``, clean
       checkout), the layouts of 28cf747 with the top's abstract and its check
       in the hand-off and a GDS without time stamps: SIGNOFF PASS at each,
       every own check passed, 7,708 s; ``.ci/run`` passed in 697 s, and in
       717 s at 51cfecf
     - +0.052, +0.735, +0.269, +0.952
     - 0
     - +0.091, +0.094
     - none
     - 0
     - 273,064 and 321,252
     - ``release_2.0.rst``, After the release
   * - 89b0d14
     - jtr_top
     - ``make top-model-trial`` on the layouts of 58dc7e4: the top's own timing
       model has ``clk`` as its only clock and relates every AXI port to it, so
       the hand-off carries none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_model_trial.rst``
   * - 6b6412f
     - all four configurations
     - whole sign-off again (``make signoff SIGNOFF_FLAGS=--release``, clean
       checkout) with ``make boundary-record`` among 18 own checks: SIGNOFF PASS
       at each, every own check passed, 7,884 s, layouts of the release byte
       for byte; ``.ci/run`` passed in 732 s
     - +0.052, +0.735, +0.269, +0.952
     - 0
     - +0.091, +0.094
     - none
     - 0
     - 273,064 and 321,252
     - ``release_2.0.rst``, Whole sign-off at 6b6412f
   * - c95bc49
     - jtr_top
     - first layout of the 2.1 RTL: synthesis gated 117 groups of top
       registers, interface skew 0.398 to 0.806 ns against 0.100 (``make
       clock-figures``)
     - +0.445
     - 0
     - +0.083
     - none
     - 0
     - n/a
     - ``release_2.1.rst``, Layout
   * - 7590123
     - jtr_top
     - the top without inferred clock gates: interface skew 56 to 97 ps, but
       deskew and framer 2.75 spare clusters in reach against the rest's 3.34
       (``make spare-cells``)
     - +0.202
     - 0
     - +0.107
     - none
     - 0
     - n/a
     - ``release_2.1.rst``, Layout
   * - 03f71ae
     - jtr_top
     - the same RTL with 35 spare clusters, a setting not committed: spare
       cells met, top mean clock arrival 1.705 ns at slow over the 1.70 ns
       limit; the committed 34 clusters give 1.456 ns
     - +0.215
     - 0
     - +0.105
     - none
     - 0
     - n/a
     - ``release_2.1.rst``, Layout
   * - 5d1dbfe
     - all four configurations
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record``, clean checkout)
       of release 2.1: SIGNOFF PASS at each, every one of 18 own checks passed,
       4,990 s; ``make handoff``, ``make compare-manifests`` and ``.ci/run``
       (413 s) passed
     - +0.039, +0.722, +0.251, +0.934
     - 0
     - +0.094, +0.058
     - none
     - 0
     - 275,774 and 326,931
     - ``release_2.1.rst``
   * - 861af07
     - all four configurations
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record``, clean checkout)
       of release 2.2: SIGNOFF PASS at each, every one of 18 own checks passed,
       5,593 s; ``make handoff``, ``make compare-manifests`` and ``.ci/run``
       (492 s) passed
     - +0.039, +0.722, +0.252, +0.935
     - 0
     - +0.094, +0.100
     - none
     - 0
     - 275,774 and 331,518
     - ``release_2.2.rst``
   * - b44df0e
     - all four configurations
     - release run (``make signoff SIGNOFF_FLAGS=--release``, clean checkout)
       of release 2.2: the same layouts byte for byte, SIGNOFF PASS at each
       with every figure as recorded, 18 own checks passed, 7,969 s;
       ``make handoff`` and ``make compare-manifests`` passed
     - +0.039, +0.722, +0.252, +0.935
     - 0
     - +0.094, +0.100
     - none
     - 0
     - 275,774 and 331,518
     - ``release_2.2.rst``
   * - 1e3a317
     - all four configurations
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record``, clean checkout)
       of release 2.3: SIGNOFF PASS at each, every one of 18 own checks passed
       (the top's equivalence with free registers), 6,102 s; ``make
       handoff``, ``make compare-manifests`` and ``.ci/run`` (612 s) passed
     - +0.039, +0.722, +0.330, +1.013
     - 0
     - +0.094, +0.049
     - none
     - 0
     - 275,774 and 347,276
     - ``release_2.3.rst``
   * - 6bc31ac
     - all four configurations
     - plain ``make signoff`` (clean checkout) of release 2.3 with its
       records: the same layouts byte for byte, SIGNOFF PASS at each with
       every figure as recorded, 18 own checks passed, 5,717 s
     - +0.039, +0.722, +0.330, +1.013
     - 0
     - +0.094, +0.049
     - none
     - 0
     - 275,774 and 347,276
     - ``release_2.3.rst``
   * - 1487cd5
     - all four configurations
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record``, clean checkout)
       of the loop mend of release 2.4: SIGNOFF PASS at each, 17 of 18 own
       checks passed, ``clock-figures`` failed (interface skew 111 and 116 ps
       against 100), 6,547 s
     - +0.039, +0.722, +0.259, +0.942
     - 0
     - +0.094, +0.083
     - none
     - 0
     - 275,774 and 354,844
     - ``release_2.4.rst``
   * - d36128c
     - jtr_top_146, jtr_top
     - the top laid out again from its ECO stage on the build of 1487cd5, with
       the SRAM clock chains sized: SIGNOFF PASS at both (``--record``), all 18
       own checks passed, interface skew 43 to 51 ps
     - +0.176, +0.859
     - 0
     - +0.083
     - none
     - 0
     - 355,022
     - ``release_2.4.rst``
   * - 4f84e57
     - all four configurations
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record``, clean checkout)
       of the lower-end loop mend of release 2.5, the top laid out again:
       SIGNOFF PASS at each, all 18 own checks passed, 7,583 s; ``make
       handoff`` and ``make compare-manifests`` against 2.4 passed
     - +0.039, +0.722, +0.242, +0.925
     - 0
     - +0.094, +0.091
     - none
     - 0
     - 275,774 and 344,500
     - ``release_2.5.rst``
