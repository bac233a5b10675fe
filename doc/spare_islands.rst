.. Written by scripts/island_table.py from the routed DEF of each level

``dtl_corr``
~~~~~~~~~~~~

======  ======  =======  =====  =====  ======================================================================
island  x (um)  y (um)   cells  clock  tie nets
======  ======  =======  =====  =====  ======================================================================
0       453.12  173.88   17     clk    ``spare_0_high`` ``spare_0_low_0`` ``spare_0_low_1`` ``spare_0_low_2``
1       453.12  396.90   17     clk    ``spare_1_high`` ``spare_1_low_0`` ``spare_1_low_1`` ``spare_1_low_2``
2       453.12  1194.48  17     clk    ``spare_2_high`` ``spare_2_low_0`` ``spare_2_low_1`` ``spare_2_low_2``
3       167.52  623.70   17     clk    ``spare_3_high`` ``spare_3_low_0`` ``spare_3_low_1`` ``spare_3_low_2``
4       453.12  623.70   17     clk    ``spare_4_high`` ``spare_4_low_0`` ``spare_4_low_1`` ``spare_4_low_2``
5       738.24  623.70   17     clk    ``spare_5_high`` ``spare_5_low_0`` ``spare_5_low_1`` ``spare_5_low_2``
6       453.12  963.90   17     clk    ``spare_6_high`` ``spare_6_low_0`` ``spare_6_low_1`` ``spare_6_low_2``
======  ======  =======  =====  =====  ======================================================================

``bislig_dtl``
~~~~~~~~~~~~~~

======  =======  =======  =====  =====  ==========================================================================
island  x (um)   y (um)   cells  clock  tie nets
======  =======  =======  =====  =====  ==========================================================================
0       2216.16  1266.30  17     clk    ``spare_0_high`` ``spare_0_low_0`` ``spare_0_low_1`` ``spare_0_low_2``
1       2575.20  1266.30  17     clk    ``spare_1_high`` ``spare_1_low_0`` ``spare_1_low_1`` ``spare_1_low_2``
2       2934.24  1266.30  17     clk    ``spare_2_high`` ``spare_2_low_0`` ``spare_2_low_1`` ``spare_2_low_2``
3       3293.28  1266.30  17     clk    ``spare_3_high`` ``spare_3_low_0`` ``spare_3_low_1`` ``spare_3_low_2``
4       2216.16  1341.90  17     clk    ``spare_4_high`` ``spare_4_low_0`` ``spare_4_low_1`` ``spare_4_low_2``
5       2575.20  1406.16  17     clk    ``spare_5_high`` ``spare_5_low_0`` ``spare_5_low_1`` ``spare_5_low_2``
6       2934.24  1406.16  17     clk    ``spare_6_high`` ``spare_6_low_0`` ``spare_6_low_1`` ``spare_6_low_2``
7       3293.28  1406.16  17     clk    ``spare_7_high`` ``spare_7_low_0`` ``spare_7_low_1`` ``spare_7_low_2``
8       2216.16  1413.72  17     clk    ``spare_8_high`` ``spare_8_low_0`` ``spare_8_low_1`` ``spare_8_low_2``
9       2575.20  1546.02  17     clk    ``spare_9_high`` ``spare_9_low_0`` ``spare_9_low_1`` ``spare_9_low_2``
10      2934.24  1546.02  17     clk    ``spare_10_high`` ``spare_10_low_0`` ``spare_10_low_1`` ``spare_10_low_2``
11      3293.28  1546.02  17     clk    ``spare_11_high`` ``spare_11_low_0`` ``spare_11_low_1`` ``spare_11_low_2``
12      345.12   1270.08  17     clk    ``spare_12_high`` ``spare_12_low_0`` ``spare_12_low_1`` ``spare_12_low_2``
13      345.12   1398.60  17     clk    ``spare_13_high`` ``spare_13_low_0`` ``spare_13_low_1`` ``spare_13_low_2``
14      645.12   1270.08  17     clk    ``spare_14_high`` ``spare_14_low_0`` ``spare_14_low_1`` ``spare_14_low_2``
15      645.12   1398.60  17     clk    ``spare_15_high`` ``spare_15_low_0`` ``spare_15_low_1`` ``spare_15_low_2``
16      945.60   1270.08  17     clk    ``spare_16_high`` ``spare_16_low_0`` ``spare_16_low_1`` ``spare_16_low_2``
17      945.60   1398.60  17     clk    ``spare_17_high`` ``spare_17_low_0`` ``spare_17_low_1`` ``spare_17_low_2``
18      1246.08  1270.08  17     clk    ``spare_18_high`` ``spare_18_low_0`` ``spare_18_low_1`` ``spare_18_low_2``
19      1246.08  1398.60  17     clk    ``spare_19_high`` ``spare_19_low_0`` ``spare_19_low_1`` ``spare_19_low_2``
20      1546.56  1270.08  17     clk    ``spare_20_high`` ``spare_20_low_0`` ``spare_20_low_1`` ``spare_20_low_2``
21      1546.56  1398.60  17     clk    ``spare_21_high`` ``spare_21_low_0`` ``spare_21_low_1`` ``spare_21_low_2``
22      1846.56  1270.08  17     clk    ``spare_22_high`` ``spare_22_low_0`` ``spare_22_low_1`` ``spare_22_low_2``
23      1846.56  1398.60  17     clk    ``spare_23_high`` ``spare_23_low_0`` ``spare_23_low_1`` ``spare_23_low_2``
======  =======  =======  =====  =====  ==========================================================================

``dtl_corr_l128``
~~~~~~~~~~~~~~~~~

======  ======  =======  =====  =====  ==========================================================================
island  x (um)  y (um)   cells  clock  tie nets
======  ======  =======  =====  =====  ==========================================================================
0       467.52  173.88   17     clk    ``spare_0_high`` ``spare_0_low_0`` ``spare_0_low_1`` ``spare_0_low_2``
1       467.52  396.90   17     clk    ``spare_1_high`` ``spare_1_low_0`` ``spare_1_low_1`` ``spare_1_low_2``
2       467.52  1232.28  17     clk    ``spare_2_high`` ``spare_2_low_0`` ``spare_2_low_1`` ``spare_2_low_2``
3       226.08  396.90   17     clk    ``spare_3_high`` ``spare_3_low_0`` ``spare_3_low_1`` ``spare_3_low_2``
4       708.48  396.90   17     clk    ``spare_4_high`` ``spare_4_low_0`` ``spare_4_low_1`` ``spare_4_low_2``
5       226.08  173.88   17     clk    ``spare_5_high`` ``spare_5_low_0`` ``spare_5_low_1`` ``spare_5_low_2``
6       708.48  173.88   17     clk    ``spare_6_high`` ``spare_6_low_0`` ``spare_6_low_1`` ``spare_6_low_2``
7       226.08  1232.28  17     clk    ``spare_7_high`` ``spare_7_low_0`` ``spare_7_low_1`` ``spare_7_low_2``
8       98.40   525.42   17     clk    ``spare_8_high`` ``spare_8_low_0`` ``spare_8_low_1`` ``spare_8_low_2``
9       245.76  525.42   17     clk    ``spare_9_high`` ``spare_9_low_0`` ``spare_9_low_1`` ``spare_9_low_2``
10      393.60  525.42   17     clk    ``spare_10_high`` ``spare_10_low_0`` ``spare_10_low_1`` ``spare_10_low_2``
11      540.96  525.42   17     clk    ``spare_11_high`` ``spare_11_low_0`` ``spare_11_low_1`` ``spare_11_low_2``
12      688.80  525.42   17     clk    ``spare_12_high`` ``spare_12_low_0`` ``spare_12_low_1`` ``spare_12_low_2``
13      836.16  525.42   17     clk    ``spare_13_high`` ``spare_13_low_0`` ``spare_13_low_1`` ``spare_13_low_2``
14      98.40   669.06   17     clk    ``spare_14_high`` ``spare_14_low_0`` ``spare_14_low_1`` ``spare_14_low_2``
15      245.76  669.06   17     clk    ``spare_15_high`` ``spare_15_low_0`` ``spare_15_low_1`` ``spare_15_low_2``
16      393.60  669.06   17     clk    ``spare_16_high`` ``spare_16_low_0`` ``spare_16_low_1`` ``spare_16_low_2``
17      540.96  669.06   17     clk    ``spare_17_high`` ``spare_17_low_0`` ``spare_17_low_1`` ``spare_17_low_2``
18      688.80  669.06   17     clk    ``spare_18_high`` ``spare_18_low_0`` ``spare_18_low_1`` ``spare_18_low_2``
19      836.16  669.06   17     clk    ``spare_19_high`` ``spare_19_low_0`` ``spare_19_low_1`` ``spare_19_low_2``
20      98.40   812.70   17     clk    ``spare_20_high`` ``spare_20_low_0`` ``spare_20_low_1`` ``spare_20_low_2``
21      245.76  812.70   17     clk    ``spare_21_high`` ``spare_21_low_0`` ``spare_21_low_1`` ``spare_21_low_2``
22      393.60  812.70   17     clk    ``spare_22_high`` ``spare_22_low_0`` ``spare_22_low_1`` ``spare_22_low_2``
23      540.96  812.70   17     clk    ``spare_23_high`` ``spare_23_low_0`` ``spare_23_low_1`` ``spare_23_low_2``
24      688.80  812.70   17     clk    ``spare_24_high`` ``spare_24_low_0`` ``spare_24_low_1`` ``spare_24_low_2``
25      836.16  812.70   17     clk    ``spare_25_high`` ``spare_25_low_0`` ``spare_25_low_1`` ``spare_25_low_2``
26      98.40   956.34   17     clk    ``spare_26_high`` ``spare_26_low_0`` ``spare_26_low_1`` ``spare_26_low_2``
27      245.76  956.34   17     clk    ``spare_27_high`` ``spare_27_low_0`` ``spare_27_low_1`` ``spare_27_low_2``
28      393.60  956.34   17     clk    ``spare_28_high`` ``spare_28_low_0`` ``spare_28_low_1`` ``spare_28_low_2``
29      540.96  956.34   17     clk    ``spare_29_high`` ``spare_29_low_0`` ``spare_29_low_1`` ``spare_29_low_2``
30      688.80  956.34   17     clk    ``spare_30_high`` ``spare_30_low_0`` ``spare_30_low_1`` ``spare_30_low_2``
31      836.16  956.34   17     clk    ``spare_31_high`` ``spare_31_low_0`` ``spare_31_low_1`` ``spare_31_low_2``
32      245.76  1099.98  17     clk    ``spare_32_high`` ``spare_32_low_0`` ``spare_32_low_1`` ``spare_32_low_2``
33      688.80  1099.98  17     clk    ``spare_33_high`` ``spare_33_low_0`` ``spare_33_low_1`` ``spare_33_low_2``
======  ======  =======  =====  =====  ==========================================================================

``bislig_dtl_l128``
~~~~~~~~~~~~~~~~~~~

======  =======  =======  =====  =====  ==========================================================================
island  x (um)   y (um)   cells  clock  tie nets
======  =======  =======  =====  =====  ==========================================================================
0       2223.36  1304.10  17     clk    ``spare_0_high`` ``spare_0_low_0`` ``spare_0_low_1`` ``spare_0_low_2``
1       2596.80  1304.10  17     clk    ``spare_1_high`` ``spare_1_low_0`` ``spare_1_low_1`` ``spare_1_low_2``
2       2970.24  1304.10  17     clk    ``spare_2_high`` ``spare_2_low_0`` ``spare_2_low_1`` ``spare_2_low_2``
3       3343.68  1304.10  17     clk    ``spare_3_high`` ``spare_3_low_0`` ``spare_3_low_1`` ``spare_3_low_2``
4       2223.36  1379.70  17     clk    ``spare_4_high`` ``spare_4_low_0`` ``spare_4_low_1`` ``spare_4_low_2``
5       2596.80  1443.96  17     clk    ``spare_5_high`` ``spare_5_low_0`` ``spare_5_low_1`` ``spare_5_low_2``
6       2970.24  1443.96  17     clk    ``spare_6_high`` ``spare_6_low_0`` ``spare_6_low_1`` ``spare_6_low_2``
7       3343.68  1443.96  17     clk    ``spare_7_high`` ``spare_7_low_0`` ``spare_7_low_1`` ``spare_7_low_2``
8       2285.76  1451.52  17     clk    ``spare_8_high`` ``spare_8_low_0`` ``spare_8_low_1`` ``spare_8_low_2``
9       2783.52  1583.82  17     clk    ``spare_9_high`` ``spare_9_low_0`` ``spare_9_low_1`` ``spare_9_low_2``
10      3281.28  1583.82  17     clk    ``spare_10_high`` ``spare_10_low_0`` ``spare_10_low_1`` ``spare_10_low_2``
11      345.12   1307.88  17     clk    ``spare_11_high`` ``spare_11_low_0`` ``spare_11_low_1`` ``spare_11_low_2``
12      345.12   1436.40  17     clk    ``spare_12_high`` ``spare_12_low_0`` ``spare_12_low_1`` ``spare_12_low_2``
13      645.12   1307.88  17     clk    ``spare_13_high`` ``spare_13_low_0`` ``spare_13_low_1`` ``spare_13_low_2``
14      645.12   1436.40  17     clk    ``spare_14_high`` ``spare_14_low_0`` ``spare_14_low_1`` ``spare_14_low_2``
15      945.60   1307.88  17     clk    ``spare_15_high`` ``spare_15_low_0`` ``spare_15_low_1`` ``spare_15_low_2``
16      945.60   1436.40  17     clk    ``spare_16_high`` ``spare_16_low_0`` ``spare_16_low_1`` ``spare_16_low_2``
17      1246.08  1307.88  17     clk    ``spare_17_high`` ``spare_17_low_0`` ``spare_17_low_1`` ``spare_17_low_2``
18      1246.08  1436.40  17     clk    ``spare_18_high`` ``spare_18_low_0`` ``spare_18_low_1`` ``spare_18_low_2``
19      1546.56  1307.88  17     clk    ``spare_19_high`` ``spare_19_low_0`` ``spare_19_low_1`` ``spare_19_low_2``
20      1546.56  1436.40  17     clk    ``spare_20_high`` ``spare_20_low_0`` ``spare_20_low_1`` ``spare_20_low_2``
21      1846.56  1307.88  17     clk    ``spare_21_high`` ``spare_21_low_0`` ``spare_21_low_1`` ``spare_21_low_2``
22      1846.56  1436.40  17     clk    ``spare_22_high`` ``spare_22_low_0`` ``spare_22_low_1`` ``spare_22_low_2``
======  =======  =======  =====  =====  ==========================================================================
