Loop trials
===========

The reference model was run on 12 signals of each of two kinds with a transmitter
slower than two samples a symbol, before and after the loop mend of release 2.1,
and with each half of the mend alone (``python3 model/loop_trials.py``, at
commit 3487ec1, whose model is that of the release; "before" is the model of
ecc5148). Each signal runs 100,000 cycles with samples on all four antennas every
cycle. Antenna k carries stream k alone (256-QAM, raised-cosine pulses with
roll-off 0.35, 64 LSB a level unit) and is sampled 0.30 + 0.02k samples late.
``COEF[k][k][0]`` is 2047 and ``DMAT`` the identity.

- Kind A: 2.0001 samples a symbol (50 ppm slow), ``KP`` 400, ``KI`` 8.
- Kind B: 2.0002 samples a symbol (100 ppm slow), the first 500 symbols on the
  corner points, ``KP`` 100, ``KI`` 1.

A signal counts as locked when no antenna's tracker ends at -4096 or 8191 and
at least 90% of the worst stream's last 2,000 decisions are right.

.. list-table::
   :header-rows: 1

   * - Model
     - Kind A
     - Kind B
   * - Before the mend (ecc5148)
     - 4 of 12
     - 6 of 12
   * - Release 2.1
     - 12 of 12
     - 12 of 12
   * - Integrator held at the lower end only
     - 12 of 12
     - 6 of 12
   * - Skip at the upper end only
     - 4 of 12
     - 6 of 12

Before the mend every stuck signal ended with one or more antennas at -4096,
their integrators wound far below the others (-195,400 to -257,840 in kind A),
and the rest at 8191, with no skip taken. With the integrator held alone, six
kind B signals still ended with two or three antennas at 8191 and the others
locked a symbol below them, which blocks the common skip. With the skip rule alone, the antenna
held at -4096 wound its integrator as before. With both, every signal locked
with 2 skips (kind A) or 5 (kind B), as the rate offsets give.

The lines of the trial, one a signal (trackers, integrators, skips, antennas at
a stop, right decisions of the worst stream's last 2,000):

.. code-block:: text

   before, A, 1, [8191, 8191, 8191, -4096], [180368, 137264, 153736, -204824], 0, 4, 89
   before, A, 2, [2861, 2777, 2699, 2610], [1040, 960, 840, 920], 2, 0, 1912
   before, A, 3, [8191, 8191, -4096, -4096], [155296, 166448, -203664, -224896], 0, 4, 77
   before, A, 4, [2859, 2766, 2702, 2611], [984, 1056, 992, 800], 2, 0, 1918
   before, A, 5, [8191, 8191, -4096, 8191], [165792, 153440, -198744, 150168], 0, 4, 81
   before, A, 6, [2853, 2777, 2696, 2611], [912, 896, 864, 1024], 2, 0, 1922
   before, A, 7, [8191, -4096, 8191, 8191], [152848, -228768, 134384, 163656], 0, 4, 76
   before, A, 8, [-4096, 8191, 8191, 8191], [-213120, 158064, 178512, 139088], 0, 4, 76
   before, A, 9, [2852, 2786, 2686, 2615], [616, 1064, 720, 960], 2, 0, 1930
   before, A, 10, [8191, 8191, 8191, -4096], [173224, 182744, 176096, -257840], 0, 4, 77
   before, A, 11, [8191, 8191, 8191, -4096], [156792, 131456, 165048, -217176], 0, 4, 84
   before, A, 12, [8191, 8191, 8191, -4096], [154400, 171176, 163216, -195400], 0, 4, 93
   before, B, 1, [-1244, -1326, -1402, -1483], [1371, 1280, 1327, 1359], 5, 0, 1932
   before, B, 2, [8191, 8191, 8191, -4096], [8219, 9176, 6789, -22679], 0, 4, 110
   before, B, 3, [8191, 8191, 8191, -4096], [3764, 7355, 6507, -8195], 0, 4, 123
   before, B, 4, [8191, 8191, 8191, -4096], [8412, 6300, 6604, -28282], 0, 4, 114
   before, B, 5, [8191, 8191, 8191, -4096], [5409, 5419, 6849, -16579], 0, 4, 128
   before, B, 6, [-1230, -1324, -1404, -1481], [1302, 1304, 1339, 1354], 5, 0, 1949
   before, B, 7, [-1235, -1319, -1404, -1479], [1313, 1299, 1342, 1370], 5, 0, 1928
   before, B, 8, [-1235, -1321, -1405, -1484], [1311, 1356, 1350, 1394], 5, 0, 1942
   before, B, 9, [8191, 8191, 8191, -4096], [4150, 6602, 5399, -14764], 0, 4, 121
   before, B, 10, [-1233, -1323, -1403, -1472], [1326, 1362, 1323, 1292], 5, 0, 1926
   before, B, 11, [8191, 8191, 8191, -4096], [3872, 7229, 5868, -27270], 0, 4, 127
   before, B, 12, [-1234, -1318, -1403, -1485], [1359, 1390, 1349, 1350], 5, 0, 1943
   current, A, 1, [2858, 2781, 2685, 2614], [952, 1048, 656, 976], 2, 0, 1938
   current, A, 2, [2861, 2777, 2699, 2610], [1040, 960, 840, 920], 2, 0, 1912
   current, A, 3, [2860, 2756, 2694, 2614], [1000, 688, 920, 968], 2, 0, 1930
   current, A, 4, [2859, 2766, 2702, 2611], [984, 1056, 992, 800], 2, 0, 1918
   current, A, 5, [2863, 2780, 2699, 2617], [984, 992, 1072, 952], 2, 0, 1921
   current, A, 6, [2853, 2777, 2696, 2611], [912, 896, 864, 1024], 2, 0, 1922
   current, A, 7, [2854, 2778, 2694, 2609], [776, 896, 800, 808], 2, 0, 1926
   current, A, 8, [2854, 2778, 2695, 2644], [888, 856, 928, 1288], 2, 0, 1916
   current, A, 9, [2852, 2786, 2686, 2615], [616, 1064, 720, 960], 2, 0, 1930
   current, A, 10, [2857, 2777, 2694, 2608], [976, 832, 920, 888], 3, 0, 1892
   current, A, 11, [2859, 2781, 2698, 2629], [904, 960, 992, 1392], 2, 0, 1922
   current, A, 12, [2854, 2785, 2700, 2619], [808, 1120, 1088, 1064], 2, 0, 1908
   current, B, 1, [-1244, -1326, -1402, -1483], [1371, 1280, 1327, 1359], 5, 0, 1932
   current, B, 2, [-1246, -1322, -1399, -1477], [1319, 1306, 1310, 1416], 5, 0, 1934
   current, B, 3, [-1236, -1328, -1403, -1480], [1377, 1245, 1293, 1334], 5, 0, 1951
   current, B, 4, [-1240, -1328, -1405, -1484], [1377, 1250, 1346, 1349], 5, 0, 1937
   current, B, 5, [-1242, -1324, -1403, -1478], [1341, 1311, 1379, 1360], 5, 0, 1942
   current, B, 6, [-1230, -1324, -1404, -1481], [1302, 1304, 1339, 1354], 5, 0, 1949
   current, B, 7, [-1235, -1319, -1404, -1479], [1313, 1299, 1342, 1370], 5, 0, 1928
   current, B, 8, [-1235, -1321, -1405, -1484], [1311, 1356, 1350, 1394], 5, 0, 1942
   current, B, 9, [-1243, -1319, -1405, -1489], [1385, 1393, 1303, 1353], 5, 0, 1923
   current, B, 10, [-1233, -1323, -1403, -1472], [1326, 1362, 1323, 1292], 5, 0, 1926
   current, B, 11, [-1242, -1319, -1404, -1485], [1338, 1329, 1298, 1350], 5, 0, 1947
   current, B, 12, [-1234, -1318, -1403, -1485], [1359, 1390, 1349, 1350], 5, 0, 1943
   integrator held only, A, 1, [2858, 2781, 2685, 2614], [952, 1048, 656, 976], 2, 0, 1938
   integrator held only, A, 2, [2861, 2777, 2699, 2610], [1040, 960, 840, 920], 2, 0, 1912
   integrator held only, A, 3, [2860, 2756, 2694, 2614], [1000, 688, 920, 968], 2, 0, 1930
   integrator held only, A, 4, [2859, 2766, 2702, 2611], [984, 1056, 992, 800], 2, 0, 1918
   integrator held only, A, 5, [2863, 2780, 2699, 2617], [984, 992, 1072, 952], 2, 0, 1921
   integrator held only, A, 6, [2853, 2777, 2696, 2611], [912, 896, 864, 1024], 2, 0, 1922
   integrator held only, A, 7, [2854, 2778, 2694, 2609], [776, 896, 800, 808], 2, 0, 1926
   integrator held only, A, 8, [2854, 2778, 2695, 2644], [888, 856, 928, 1288], 2, 0, 1916
   integrator held only, A, 9, [2852, 2786, 2686, 2615], [616, 1064, 720, 960], 2, 0, 1930
   integrator held only, A, 10, [2857, 2777, 2694, 2608], [976, 832, 920, 888], 2, 0, 1892
   integrator held only, A, 11, [2859, 2781, 2698, 2629], [904, 960, 992, 1392], 2, 0, 1922
   integrator held only, A, 12, [2854, 2785, 2700, 2619], [808, 1120, 1088, 1064], 2, 0, 1908
   integrator held only, B, 1, [-1244, -1326, -1402, -1483], [1371, 1280, 1327, 1359], 5, 0, 1932
   integrator held only, B, 2, [8191, -1322, 8191, -1477], [8460, 1306, 6408, 1416], 4, 2, 110
   integrator held only, B, 3, [8191, 8191, 8191, -1480], [4249, 6633, 7769, 1334], 4, 3, 123
   integrator held only, B, 4, [8191, 8191, 8191, -1484], [9284, 6573, 6702, 1349], 4, 3, 114
   integrator held only, B, 5, [8191, 8191, 8191, -1478], [6556, 5999, 6616, 1360], 4, 3, 128
   integrator held only, B, 6, [-1230, -1324, -1404, -1481], [1302, 1304, 1339, 1354], 5, 0, 1949
   integrator held only, B, 7, [-1235, -1319, -1404, -1479], [1313, 1299, 1342, 1370], 5, 0, 1928
   integrator held only, B, 8, [-1235, -1321, -1405, -1484], [1311, 1356, 1350, 1394], 5, 0, 1942
   integrator held only, B, 9, [8191, 8191, 8191, -1489], [4310, 6880, 5991, 1353], 4, 3, 121
   integrator held only, B, 10, [-1233, -1323, -1403, -1472], [1326, 1362, 1323, 1292], 5, 0, 1926
   integrator held only, B, 11, [8191, 8191, 8191, -1485], [3570, 6605, 6817, 1350], 4, 3, 127
   integrator held only, B, 12, [-1234, -1318, -1403, -1485], [1359, 1390, 1349, 1350], 5, 0, 1943
   skip at the upper end only, A, 1, [2858, 2781, 2685, -4096], [952, 1048, 656, -205032], 2, 1, 132
   skip at the upper end only, A, 2, [2861, 2777, 2699, 2610], [1040, 960, 840, 920], 2, 0, 1912
   skip at the upper end only, A, 3, [2860, 2756, -4096, -4096], [1000, 688, -204160, -224504], 2, 2, 157
   skip at the upper end only, A, 4, [2859, 2766, 2702, 2611], [984, 1056, 992, 800], 2, 0, 1918
   skip at the upper end only, A, 5, [2863, 2780, -4096, 2617], [984, 992, -199280, 952], 2, 1, 180
   skip at the upper end only, A, 6, [2853, 2777, 2696, 2611], [912, 896, 864, 1024], 2, 0, 1922
   skip at the upper end only, A, 7, [2854, -4096, 2694, 2609], [776, -229480, 800, 808], 2, 1, 177
   skip at the upper end only, A, 8, [-4096, 2778, 2695, 2644], [-212752, 856, 928, 1288], 2, 1, 203
   skip at the upper end only, A, 9, [2852, 2786, 2686, 2615], [616, 1064, 720, 960], 2, 0, 1930
   skip at the upper end only, A, 10, [2857, 2777, 2694, -4096], [976, 832, 920, -258392], 2, 1, 157
   skip at the upper end only, A, 11, [2859, 2781, 2698, -4096], [904, 960, 992, -216992], 2, 1, 141
   skip at the upper end only, A, 12, [2854, 2785, 2700, -4096], [808, 1120, 1088, -195352], 2, 1, 148
   skip at the upper end only, B, 1, [-1244, -1326, -1402, -1483], [1371, 1280, 1327, 1359], 5, 0, 1932
   skip at the upper end only, B, 2, [6947, 6871, 6795, -4096], [1321, 1313, 1318, -22700], 4, 1, 181
   skip at the upper end only, B, 3, [6957, 6868, 6789, -4096], [1387, 1281, 1285, -7974], 4, 1, 205
   skip at the upper end only, B, 4, [6952, 6863, 6786, -4096], [1370, 1230, 1332, -28178], 4, 1, 191
   skip at the upper end only, B, 5, [6950, 6869, 6790, -4096], [1331, 1312, 1376, -16613], 4, 1, 217
   skip at the upper end only, B, 6, [-1230, -1324, -1404, -1481], [1302, 1304, 1339, 1354], 5, 0, 1949
   skip at the upper end only, B, 7, [-1235, -1319, -1404, -1479], [1313, 1299, 1342, 1370], 5, 0, 1928
   skip at the upper end only, B, 8, [-1235, -1321, -1405, -1484], [1311, 1356, 1350, 1394], 5, 0, 1942
   skip at the upper end only, B, 9, [6949, 6874, 6787, -4096], [1379, 1372, 1296, -14770], 4, 1, 194
   skip at the upper end only, B, 10, [-1233, -1323, -1403, -1472], [1326, 1362, 1323, 1292], 5, 0, 1926
   skip at the upper end only, B, 11, [6952, 6874, 6791, -4096], [1347, 1332, 1317, -27240], 4, 1, 179
   skip at the upper end only, B, 12, [-1234, -1318, -1403, -1485], [1359, 1390, 1349, 1350], 5, 0, 1943
