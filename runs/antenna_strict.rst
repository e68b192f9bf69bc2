Strict antenna deck
===================

The kit's antenna deck takes a net as protected as soon as any diffusion joins
it, on whatever metal, and then judges its metal at 20,000 instead of 200. A
gate whose driver joins only through a higher metal, such as a partition input
whose driver stands in the top, is therefore passed on the layers below. We
run a stricter copy of the deck on the merged GDS of a top. Made at run time
by ``make antenna-strict`` from the kit's deck and never kept, it counts a
layer's area only while no driver or diode is joined up to that layer, so every
cumulative metal ratio is judged against 200 as the net stands when that layer
is laid. The metal ratio limit is 200, and a net up to 220 may stand. Above
220, or on any other rule, a net is a miss.

``scripts/antenna_table.py`` reads the report and writes the items by rule, the
worst ratio of each and every net above 200, named from the DEF of the top and
of the partition. A gate is named by the input of its cell whose pin shapes
stand nearest it, which is certain for a cell with one input only. A net inside
the partition holds for all four placements. The deck reports only what
reaches a limit, so a second run with ``ANTENNA_FLOOR=50`` has it report metal
ratios from 50 up, which shows the margin. The table still judges at 200.

``make antenna-strict-selftest`` checks the copy on a small layout of its own
(``scripts/antenna_case.py``), two gates on 40 by 40 um Metal1 plates, one
driver joined on Metal1 and one through Metal2. The strict copy flagged the
second gate alone, at its Metal1 ratio of 10,667, and the kit's deck passed
both. The table rejected a report cut short and one with a ratio that is no
number:

.. code-block:: text

   miss Ant.b_Metal1 10666.7 at 100.47, 0.50 net None gate None
   FAIL report build/top12/antenna_strict/selftest/cut.lyrdb cannot be read: no element found: line 98, column 3
   FAIL report build/top12/antenna_strict/selftest/value.lyrdb cannot be read: item 1: unparsed value '[#m4_ratio] float: n.a.'

Release 1.2
-----------

The GDS is ``build/top12/jtr_top/final.gds`` (SHA-256 ``0099ba48...``), streamed
in the build folder from the routed DEF of the release layout (``8670899a...``),
with the partition's GDS whole. KLayout 0.30.8 ran the deck on one thread, and
the two runs ran at the same time. The tables were written at commit 8e6d60a.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make antenna-strict``
     - PASS, 0 items on every rule
     - 907 s
   * - ``make antenna-strict ANTENNA_OUT=build/top12/antenna_floor
       ANTENNA_FLOOR=50``
     - PASS, 7,769 items from 50 up, none at 200 or above
     - 941 s
   * - ``make antenna-strict-selftest``
     - passed
     - 11 s

.. code-block:: text

   antenna-strict: PASS, 0 items, 0 misses, 0 nets from 200 to 220 standing
   antenna-strict: PASS, 7769 items, 0 misses, 0 nets from 200 to 220 standing, 1667 gate shapes from 50 to the limit, worst 198.7

No rule has an item: ``Ant.a`` and ``Ant.c`` (gate poly and contact), the
cumulative metal ratios ``Ant.b`` and via ratios ``Ant.d``, their diode forms
``Ant.e`` and ``Ant.f``, which the strict copy never reaches, and the diode
rules ``Ant.g`` to ``Ant.i``. There is no miss and no net between 200 and 220.
The worst metal ratio of each layer, from the run with the floor:

.. list-table:: Release 1.2, strict deck, worst cumulative metal ratio by layer (limit 200)
   :header-rows: 1

   * - Up to
     - Worst ratio
     - Net
     - Gate
     - At (um)
   * - Metal1
     - 81.5
     - ``net3184``
     - ``output3184/A``
     - 2,640.12, 583.14
   * - Metal2
     - 167.0
     - ``u_regfile.cfg_wdata[20]``
     - ``u_regfile.cfg_wdata[17]$_DFFE_PP_/SCD``, nearest of five inputs
     - 1,775.85, 1,543.46
   * - Metal3
     - 197.2
     - ``net3180``
     - ``output3180/A``
     - 2,653.09, 592.42
   * - Metal4 to TopMetal2
     - 198.7
     - ``net2433`` of the partition, in all four placements
     - ``output2433/A``
     - 1,721.40, 82.14 in ``jtr_path``

The next highest are ``net3046`` (``load_slew4254/A``, 198.7, Metal4), the
partition's ``net2367`` (``output2367/A``, 198.4, Metal4) and ``_00236_``
(``rebuffer2355/A``, 195.8, Metal3). The top holds 1,175 of the 1,667 gate
shapes from 50 up and the partition 492. The highest nets stand within 1.3 of
the limit, so a later change that lengthens one of them can pass 200.

Release 1.3
-----------

The GDS is ``build/top13/jtr_top/final.gds`` (SHA-256 ``ce3f5f23...``), the
merged GDS of the metal-only ECO (``runs/eco2.rst``), streamed from its routed
DEF (``2228cb22...``) at commit ec9ae72, whose layout is that of the release.
The two runs ran one after the other on one thread.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make antenna-strict``
     - PASS, 0 items on every rule
   * - ``make antenna-strict ANTENNA_FLOOR=50
       ANTENNA_OUT=build/top13/antenna_floor50``
     - PASS, 7,753 items from 50 up, none at 200 or above

.. code-block:: text

   antenna-strict: PASS, 0 items, 0 misses, 0 nets from 200 to 220 standing
   antenna-strict: PASS, 7753 items, 0 misses, 0 nets from 200 to 220 standing, 1665 gate shapes from 50 to the limit, worst 198.7

There is no miss and no net between 200 and 220. The worst ratio of each
layer is that of 1.2, on the same nets (81.5 up to Metal1, 167.0 up to Metal2,
197.2 up to Metal3 and 198.7 from Metal4), so the ECO's 23 rerouted nets made
no new worst case, and 16 fewer items (two fewer gate shapes) stand from 50 up than in 1.2. The
table names only the worst nets, so the ratios of the ECO's own nets were not
listed one by one.

Release 2.0
-----------

The GDS is ``build/jtr_top/final.gds`` of the build of 58dc7e4 (SHA-256
``16f07ef0...``), streamed from its routed DEF (``434a39a9...``), which the
release run of 28cf747 made again bit for bit. Both levels were laid out again
for this release, so every net is new. The two runs ran one after the other on
one thread, the first on 2026-12-21 beside other jobs, the second on
2026-12-22; each table names the checkout in which it was written, not the
build.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time of the deck
   * - ``make antenna-strict``
     - PASS, 0 items on every rule
     - 1,784 s
   * - ``make antenna-strict ANTENNA_FLOOR=50
       ANTENNA_OUT=build/antenna_strict/floor50_2.0``
     - PASS, 7,864 items from 50 up, none at 200 or above
     - 1,208 s

.. code-block:: text

   antenna-strict: PASS, 0 items, 0 misses, 0 nets from 200 to 220 standing
   antenna-strict: PASS, 7864 items, 0 misses, 0 nets from 200 to 220 standing, 1694 gate shapes from 50 to the limit, worst 199.2

There is no miss and no net between 200 and 220. The worst cumulative metal
ratio is 71.7 up to Metal1 (in the partition), 187.2 up to Metal2 and 199.2
from Metal3 up. The highest nets, from the run with the floor:

.. list-table:: Release 2.0, strict deck, highest metal ratios below 200
   :header-rows: 1

   * - Net
     - Gate
     - At (um)
     - Up to
     - Ratio
   * - ``net2148``
     - ``hold12507/A`` (``sg13g2_dlygate4sd3_1``)
     - 2,048.36, 258.06
     - Metal3
     - 199.2
   * - ``clk_trunk_top_middle_net``
     - ``clk_trunk_registers2/A`` (``sg13g2_buf_4``)
     - 2,177.09, 685.14
     - Metal4
     - 199.1
   * - ``net1955``
     - ``hold12450/A`` (``sg13g2_dlygate4sd3_1``)
     - 2,122.28, 1,409.14
     - Metal4
     - 198.7
   * - ``net2142``
     - ``hold12476/A`` (``sg13g2_dlygate4sd3_1``)
     - 1,948.05, 260.02
     - Metal3
     - 197.3
   * - ``net3534``
     - ``output3534/A`` (``sg13g2_buf_1``)
     - 2,652.12, 579.38
     - Metal3
     - 197.2

As in 1.2 and 1.3 the highest nets stand within 1 of 200, so a later change
that lengthens one of them can pass the limit. Three of the five are hold
buffers of the top. From 50 up stand 7,864 items on 1,694 gate shapes, against
7,753 items on 1,665 gate shapes in 1.3.

Release 2.2
-----------

The GDS is ``build/jtr_top/final.gds`` of the release run of b44df0e
(SHA-256 ``6576ce52...``, the hand-off's GDS), streamed from its routed DEF
(``42ac6b77...``), which is that of the run of record of 861af07. Only the
top was laid out again, so the partition's nets are those of 2.1. The two
runs ran side by side on one thread each, after the release run, on
2026-12-23.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time of the deck
   * - ``make antenna-strict``
     - PASS, 0 items on every rule
     - 1,192 s
   * - ``make antenna-strict ANTENNA_FLOOR=50
       ANTENNA_OUT=build/antenna_strict/floor50_2.2``
     - PASS, 7,075 items from 50 up, none at 200 or above
     - 1,207 s

.. code-block:: text

   antenna-strict: PASS, 0 items, 0 misses, 0 nets from 200 to 220 standing
   antenna-strict: PASS, 7075 items, 0 misses, 0 nets from 200 to 220 standing, 1529 gate shapes from 50 to the limit, worst 197.9

There is no miss and no net between 200 and 220. The worst cumulative metal
ratio is 183.1 up to Metal1 and Metal2 and 197.9 from Metal3 up, both in the
partition. The highest nets, from the run with the floor:

.. list-table:: Release 2.2, strict deck, highest metal ratios below 200
   :header-rows: 1

   * - Net
     - Gate
     - At (um)
     - Up to
     - Ratio
   * - ``u_history.sample_q[23]`` of the partition, in all four placements
     - ``rebuffer627/A`` (``sg13g2_buf_2``)
     - 544.75, 157.62 in ``jtr_path``
     - Metal3
     - 197.9
   * - ``net3078``
     - ``_33163_/A`` (``sg13g2_or2_1``), the nearer of two inputs
     - 1,925.45, 246.45
     - Metal4
     - 197.3
   * - ``net2418``
     - ``_33163_/B`` (``sg13g2_or2_1``), the nearer of two inputs
     - 1,925.45, 248.58
     - Metal4
     - 197.3
   * - ``net2145``
     - ``hold9919/A`` (``sg13g2_dlygate4sd3_1``)
     - 2,470.28, 1,070.54
     - Metal4
     - 196.6
   * - ``net2442``
     - ``_36438_/B2`` (``sg13g2_a22oi_1``), the nearest of four inputs
     - 1,815.76, 686.92
     - Metal4
     - 196.2

The highest nets again stand within about 2 of 200, so a later change that
lengthens one of them can pass the limit. The 2.1 layouts were not run.

Not checked
-----------

- The deck's ``Ant.a`` and ``Ant.c`` items carry no ratio, so their margin
  below the limit is not known. The via ratios were not reported from a floor
  either.
- A net with several inputs on one cell is named by the nearest pin's shapes,
  which was not checked against the layout's own connectivity.
- The release hand-offs' GDS files (1.2 ``84e1b666...``, 2.0 ``79e3972c...``)
  are other streams of the same DEFs, of the same size, and were not run.
