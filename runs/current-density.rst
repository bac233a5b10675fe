Current density check
=====================

Sources: release 1.2's layouts (commit 809578f) and the outputs of their sign-off runs S41 to
S44.

Sign-off's static drop analysis writes the current of every resistor of its supply grid, but it
judges only the drop. ``scripts/check_current_density.py`` compares those currents, and the
average currents of the clock network and of the sign broadcast, with the technology LEF's
``DCCURRENTDENSITY AVERAGE`` figures (mA per um of width for a metal, mA per cut for a via). It
reads the outputs of one level's sign-off folder and runs nothing of sign-off's. A ratio is the
current over its limit, so the check passes when no ratio exceeds 1. You run it as::

   python3 scripts/check_current_density.py build/signoff/LEVEL LEVEL --out DIRECTORY

It takes the cell and macro LEF files that sign-off's ``layout/export.tcl`` names (``--lef``
overrides them) and the technology LEF below ``$FLOW_HOME`` (``--tech-lef``). With ``--out`` it
writes the table below as ``LEVEL.current-density.txt`` and every judged item with its ratio as
``LEVEL.current-density.tsv``. Its last line is ``current-density: LEVEL PASS`` or ``FAIL``
with the reason, and the exit status is 0 only on a pass. A missing input, a layer without a
figure, a CSV row that is not parsed or lies on no drawn shape of its net, and a checked signal
net without activity, capacitance or wiring each fail the check.

How the solver models the grid
------------------------------

The rows of ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` were compared with the DEF's special
nets. Wire nodes lie on the centre line of the stripes and of the Metal1 followpins, which are part
of the model and make up most of the rows (319,854 of 337,510 for VDD at ``dtl_corr``). At
``dtl_corr``, VDD segments are 0.5 um long at the median on Metal1, 5.2 um on Metal5 and 7.6 um on
TopMetal1. Each cell's power pin joins the rail's chain at a node placed inside the cell's pin
shape, up to 1.23 um off the rail's centre line at ``dtl_corr``, so the rail's current passes
through these nodes. A row with such a node is therefore judged against the rail (0.44 um) that the
pin overlaps. The SRAM macros' Metal4 power pins and, at the top, the partitions' TopMetal1 pins
are wires of the model and are judged with their own width. Where a row lies inside several shapes,
the grid wins over instance pins and the widest shape that holds both nodes is taken.

Each via array is one resistor, except the 4 by 9 and 4 by 6 arrays on the SRAM pins, which get
two (448 arrays at ``dtl_corr``). One node of a via row sits at the array's centre and the other
is the nearest node of the other layer, which can lie outside the array: up to 3.1 um at the
partitions and 6.8 um at the tops, where the TopMetal2 nodes lie on a 10 um grid. A via row is
matched to the array of its cut layer nearest to both nodes (within 10 um). At every level each
array received a row and no row had a second array within 0.1 um of its match. The rows of one
array are summed and compared with its cuts times the cut layer's figure, which assumes that the
cuts share the current evenly.

Sign-off turns a level's power pins into wires and feeds the net at the source boxes, which are
the TopMetal1 stripes at the partition and the TopMetal2 stripes at the top. The top layer of
each level therefore carries almost no current in the model (at most 3e-11 mA). The partition's
TopMetal1 is judged at the top, where it appears as the block's pins. The partitions are hardened
blocks, whose inner grid is checked at the partition's own level and is not in the top's model.

Clock and sign broadcast
------------------------

The clock network is every net marked ``USE CLOCK`` in the DEF, which includes the clock port's net
and the gated clocks behind the ``sg13g2_slgcp_1`` gates. A walk from these nets through buffers
and from ``CLK`` to ``GCLK`` of the clock gates found no further net. The sign broadcast starts at
the nets on a ``bc_sgn[*]`` pin (the partition's ports, the partitions' pins at the top) and on the
``D`` and ``Q`` of the ``bc_sgn``, ``broadcast_sign`` and ``feedback_sign`` registers, and grows
through buffers and inverters (cells with one input and one output in the LEF). At the partition
this gives the ports, the input and hold buffers, ``broadcast_sign[*]`` with its four rebuffered
copies, and the ``g_group[*].u_group.feedback_sign[*]`` nets (30 at 120 lags) with their buffered
copies toward the lags. At the top it gives the eight ``g_link[*].u_link.bc_sgn[*]`` nets into the
partitions, ``u_datapath.u_delay.broadcast_out[1]`` and ``[2]`` and their buffered copies.

Each net's average current is I = C V T, with C the net's total capacitance in the typical SPEF,
V = 1.2 V and T the highest transition rate that ``activity/activity.tcl`` gives a pin of the
net (2.66e8 per second for the clock). It is compared with the net's narrowest routed segment
(the net's nondefault rule width, or the LEF's default width for a segment marked ``TAPER`` and
for nets without a rule) and with its smallest via. The router's ``RECT`` patches are left out,
because they fill notches beside vias and pins (some are 5 nm wide) on metal of the net that
carries the current.

Results
-------

All four levels passed, two levels at a time on one core each.

====================  ======  =======  =======  =======  ======  =====  =======
level                 run     supply,  supply,  clock    sign    time,  verdict
                              wires    vias                      s
====================  ======  =======  =======  =======  ======  =====  =======
``dtl_corr``          S41     0.1230   0.0272   0.0318   0.0053  28     PASS
``bislig_dtl``        S42     0.1977   0.0279   0.0587   0.0180  34     PASS
``dtl_corr_l128``     S43     0.0977   0.0289   0.0697   0.0065  29     PASS
``bislig_dtl_l128``   S44     0.1571   0.0272   0.0419   0.0126  35     PASS
====================  ======  =======  =======  =======  ======  =====  =======

The worst supply ratio of every level is a Metal1 followpin (0.44 um, 0.44 mA). The worst clock
and sign nets are limited by a 0.2 um wire or a single cut (0.4 mA). Worst items:

====================  =====  ========================================================  =========
level                 class  location (um)                                             mA
====================  =====  ========================================================  =========
``dtl_corr``          VSS    Metal1 (269.715, 162.540) to (270.075, 162.540)            0.05413
``dtl_corr``          clock  ``clknet_leaf_126_clk``, Via4 at (536.640, 678.300)        0.01272
``dtl_corr``          sign   ``net887``, Via4 at (216.480, 979.020)                      0.00213
``bislig_dtl``        VSS    Metal1 (3498.430, 1485.865) to (3498.645, 1485.540)        0.08699
``bislig_dtl``        clock  ``clknet_29_42_0_clk``, Via4 at (2606.880, 1491.000)       0.0235
``bislig_dtl``        sign   ``net1481``, Via4 at (3109.920, 1283.940)                  0.007193
``dtl_corr_l128``     VDD    Metal1 (196.250, 967.680) to (196.510, 967.680)            0.04299
``dtl_corr_l128``     clock  ``clknet_6_2_0_clk``, Via4 at (438.720, 357.000)           0.02789
``dtl_corr_l128``     sign   ``net911``, Via4 at (793.920, 945.840)                      0.002616
``bislig_dtl_l128``   VSS    Metal1 (1817.715, 1371.755) to (1817.835, 1371.755)        0.06911
``bislig_dtl_l128``   clock  ``clknet_30_40__f_clk``, Via4 at (3270.720, 1592.220)      0.01676
``bislig_dtl_l128``   sign   ``net1469``, Via4 at (3148.800, 1287.720)                  0.005026
====================  =====  ========================================================  =========

Worst supply ratio per layer, VDD / VSS:

==========  ======  ===============  ===============  ===============  ===============
layer       limit   ``dtl_corr``     ``bislig_dtl``   ``dtl_corr``     ``bislig_dtl``
                                                      ``_l128``        ``_l128``
==========  ======  ===============  ===============  ===============  ===============
Metal1      1       0.0882 / 0.1230  0.1260 / 0.1977  0.0977 / 0.0922  0.1351 / 0.1571
Via1 to 3   0.4     0.0176 / 0.0166  0.0207 / 0.0279  0.0158 / 0.0139  0.0253 / 0.0158
Metal4      2       0.0097 / 0.0134  0.0115 / 0.0120  0.0160 / 0.0139  0.0104 / 0.0107
Via4        0.4     0.0176 / 0.0166  0.0207 / 0.0279  0.0158 / 0.0139  0.0253 / 0.0158
Metal5      2       0.0113 / 0.0130  0.0147 / 0.0135  0.0156 / 0.0146  0.0154 / 0.0105
TopVia1     1.4     0.0227 / 0.0272  0.0246 / 0.0221  0.0289 / 0.0268  0.0272 / 0.0232
TopMetal1   15      0.0000 / 0.0000  0.0267 / 0.0304  0.0000 / 0.0000  0.0297 / 0.0287
TopVia2     10      \-               0.0224 / 0.0254  \-               0.0249 / 0.0240
TopMetal2   16      \-               0.0000 / 0.0000  \-               0.0000 / 0.0000
==========  ======  ===============  ===============  ===============  ===============

The limits are the LEF's, in mA per um or mA per cut. Via1 to Via4 have the same worst array at
each level, because the rail's via stack is one array per layer. The locations of every layer's
worst item are in the reports below.

Fixtures
--------

``tests/current_density/run.sh`` runs the check on a hand-written layout of two cells, one rail,
one stripe and four signal nets, and passes only when the good set passes and each spoiled copy
fails for its own reason: a rail segment at 1.25 times its limit, a technology LEF without the
Via1 figure, and a CSV row on no VDD shape. It takes under a second.

What was not checked
--------------------

The SPEF is written with ``PIN_CAP NONE``, so C leaves out the loads' pin capacitance and the
signal currents are low by that share. I counts the charge of both edges, and the LEF has no
RMS or peak figure, so the signal nets are judged against the DC figure only. The LEF's figures
are taken as they stand, for one temperature. Metal1 inside the cells and the Cont layer, which
has no figure, are not in the model and are not judged.

Reports
-------

From the check's output at each level. The clock and sign lines count the nets whose narrowest
wire lies on the layer::

   dtl_corr
   VDD      Metal1       319854    0.0882    0.03883       0.44  (810.650, 635.040) to (810.910, 635.040)
   VDD      Via1           2380    0.0176    0.03517          2  (496.200, 166.320) via1_2_2200_440_1_5_410_410
   VDD      Metal4          528    0.0097    0.05429       5.62  (447.280, 72.265) to (447.280, 79.780)
   VDD      Via4           2940    0.0176    0.03517          2  (496.200, 166.320) via4_5_2200_440_1_5_410_410
   VDD      Metal5         1162    0.0113    0.04507          4  (393.075, 119.060) to (395.400, 119.780)
   VDD      TopVia1        2576    0.0227    0.06365        2.8  (143.400, 39.780) via5_6_2200_2000_1_2_840_840
   VDD      TopMetal1      2768    0.0000  9.305e-12         33  (294.600, 8.560) to (294.600, 18.560)
   VSS      Metal1       383029    0.1230    0.05413       0.44  (269.715, 162.540) to (270.075, 162.540)
   VSS      Via1           2541    0.0166    0.03323          2  (118.200, 442.260) via1_2_2200_440_1_5_410_410
   VSS      Metal4          560    0.0134     0.1186       8.84  (136.235, 69.060) to (136.235, 72.265)
   VSS      Via4           3101    0.0166    0.03323          2  (118.200, 442.260) via4_5_2200_440_1_5_410_410
   VSS      Metal5         1190    0.0130    0.05207          4  (118.200, 69.780) to (134.315, 69.060)
   VSS      TopVia1        2737    0.0272    0.07624        2.8  (471.000, 69.780) via5_6_2200_2000_1_2_840_840
   VSS      TopMetal1      2900    0.0000          0         33  (17.400, 3.780) to (17.400, 11.340)
   clock    Metal2           17    0.0039   0.001573        0.4  clknet_leaf_0__00137_ at (433.920, 640.500) 0.200 um
   clock    Metal3          432    0.0132   0.005278        0.4  clknet_leaf_14__00142_ at (671.040, 810.180) 0.200 um
   clock    Metal4           65    0.0156   0.006248        0.4  clknet_10_0_0_clk at (113.760, 245.700) 0.200 um
   clock    Metal5          263    0.0318    0.01272        0.4  clknet_leaf_126_clk at (527.040, 678.300) 0.200 um
   sign     Metal2            3    0.0001  2.461e-05        0.4  _00989_ at (160.320, 467.880) 0.200 um
   sign     Metal3           58    0.0012  0.0004979        0.4  net798 at (401.760, 1108.800) 0.200 um
   sign     Metal4           44    0.0014  0.0005476        0.4  net792 at (135.840, 654.780) 0.200 um
   sign     Metal5            9    0.0053    0.00213        0.4  net887 at (192.480, 979.020) 0.200 um

   bislig_dtl
   VDD      Metal1       395181    0.1260    0.05542       0.44  (1890.310, 1459.080) to (1890.570, 1459.080)
   VDD      Via1           2648    0.0207    0.04148          2  (1893.480, 1459.080) via1_2_2200_440_1_5_410_410
   VDD      Metal4          808    0.0115    0.06453       5.62  (732.660, 1515.335) to (732.660, 1522.850)
   VDD      Via4           3520    0.0207    0.04148          2  (1893.480, 1459.080) via4_5_2200_440_1_5_410_410
   VDD      Metal5         1453    0.0147    0.05876          4  (1522.490, 1502.850) to (1525.560, 1502.850)
   VDD      TopVia1        2876    0.0246    0.06889        2.8  (1709.520, 1462.850) via5_6_2200_2000_1_2_840_840
   VDD      TopMetal1      4253    0.0267     0.8822         33  (1093.800, 637.135) to (1093.800, 661.340)
   VDD      TopVia2        1878    0.0224     0.4471         20  (3862.440, 661.340) via6_7_2200_4000_2_1_1960_1960
   VDD      TopMetal2     10088    0.0000  3.063e-11         64  (29.880, 1381.340) to (39.880, 1381.340)
   VSS      Metal1       475300    0.1977    0.08699       0.44  (3498.430, 1485.865) to (3498.645, 1485.540)
   VSS      Via1           2641    0.0279    0.05573          2  (1905.680, 1455.300) via1_2_2200_440_1_5_410_410
   VSS      Metal4          872    0.0120     0.1065       8.84  (1100.355, 1512.130) to (1100.355, 1515.335)
   VSS      Via4           3513    0.0279    0.05573          2  (1905.680, 1455.300) via4_5_2200_440_1_5_410_410
   VSS      Metal5         1448    0.0135    0.05388          4  (1100.835, 1512.130) to (1108.520, 1512.850)
   VSS      TopVia1        2862    0.0221     0.0618        2.8  (1476.440, 1512.850) via5_6_2200_2000_1_2_840_840
   VSS      TopMetal1      4397    0.0304      1.004         33  (1824.600, 631.340) to (1824.600, 636.725)
   VSS      TopVia2        1974    0.0254     0.5087         20  (3887.640, 631.340) via6_7_2200_4000_2_1_1960_1960
   VSS      TopMetal2     10088    0.0000  5.421e-17         64  (3887.640, 691.340) to (3899.880, 691.340)
   clock    Metal2            2    0.0029   0.001173        0.4  clknet_leaf_193_clk at (3496.800, 1529.220) 0.200 um
   clock    Metal3          296    0.0108   0.004305        0.4  clknet_leaf_53_clk at (1751.520, 1260.420) 0.200 um
   clock    Metal4           61    0.0165   0.006591        0.4  clknet_leaf_285_clk at (1343.040, 1260.840) 0.200 um
   clock    Metal5          211    0.0587     0.0235        0.4  clknet_29_42_0_clk at (2606.880, 1491.000) 0.200 um
   sign     Metal4            5    0.0007  0.0002912        0.4  g_link[1].u_link.bc_sgn[1] at (1505.760, 1246.980) 0.200 um
   sign     Metal5            8    0.0180   0.007193        0.4  net1481 at (3134.400, 1260.840) 0.200 um

   dtl_corr_l128
   VDD      Metal1       336208    0.0977    0.04299       0.44  (196.250, 967.680) to (196.510, 967.680)
   VDD      Via1           2598    0.0158    0.03163          2  (445.800, 801.360) via1_2_2200_440_1_5_410_410
   VDD      Metal4          528    0.0160    0.09006       5.62  (446.100, 287.725) to (446.100, 295.240)
   VDD      Via4           3158    0.0158    0.03163          2  (445.800, 801.360) via4_5_2200_440_1_5_410_410
   VDD      Metal5         1120    0.0156    0.06237          4  (546.600, 235.240) to (555.515, 234.520)
   VDD      TopVia1        2794    0.0289    0.08092        2.8  (697.800, 235.240) via5_6_2200_2000_1_2_840_840
   VDD      TopMetal1      2985    0.0000  6.979e-12         33  (193.800, 8.560) to (193.800, 18.560)
   VSS      Metal1       399144    0.0922    0.04059       0.44  (126.675, 562.835) to (127.035, 563.220)
   VSS      Via1           2598    0.0139    0.02774          2  (471.000, 177.660) via1_2_2200_440_1_5_410_410
   VSS      Metal4          560    0.0139    0.07807       5.62  (518.200, 285.240) to (518.200, 287.725)
   VSS      Via4           3158    0.0139    0.02774          2  (471.000, 177.660) via4_5_2200_440_1_5_410_410
   VSS      Metal5         1134    0.0146    0.05828          4  (814.275, 284.520) to (823.800, 285.240)
   VSS      TopVia1        2794    0.0268    0.07506        2.8  (269.400, 285.240) via5_6_2200_2000_1_2_840_840
   VSS      TopMetal1      2957    0.0000          0         33  (17.400, 3.780) to (17.400, 11.340)
   clock    Metal2           15    0.0020  0.0008026        0.4  clknet_leaf_9__00140_ at (767.520, 494.340) 0.200 um
   clock    Metal3          380    0.0118   0.004729        0.4  clknet_leaf_16__00144_ at (849.600, 980.700) 0.200 um
   clock    Metal4           70    0.0128   0.005118        0.4  clknet_leaf_2__00130_ at (364.320, 811.020) 0.200 um
   clock    Metal5          279    0.0697    0.02789        0.4  clknet_6_2_0_clk at (127.200, 357.000) 0.200 um
   sign     Metal2            5    0.0004  0.0001471        0.4  net851 at (517.920, 1114.260) 0.200 um
   sign     Metal3           68    0.0013   0.000531        0.4  net2970 at (684.000, 1086.120) 0.200 um
   sign     Metal4           31    0.0017  0.0006929        0.4  g_group[4].u_group.feedback_sign[0] at (119.520, 613.200) 0.200 um
   sign     Metal5           13    0.0065   0.002616        0.4  net911 at (598.080, 945.840) 0.200 um

   bislig_dtl_l128
   VDD      Metal1       407885    0.1351    0.05945       0.44  (3519.550, 1527.795) to (3519.685, 1527.120)
   VDD      Via1           2676    0.0253    0.05058          2  (367.500, 1466.640) via1_2_2200_440_1_5_410_410
   VDD      Metal4          808    0.0104    0.05849       5.62  (799.610, 1538.015) to (799.610, 1545.530)
   VDD      Via4           3548    0.0253    0.05058          2  (367.500, 1466.640) via4_5_2200_440_1_5_410_410
   VDD      Metal5         1460    0.0154    0.06164          4  (1109.675, 1504.810) to (1117.380, 1505.530)
   VDD      TopVia1        2897    0.0272    0.07626        2.8  (1742.280, 1485.530) via5_6_2200_2000_1_2_840_840
   VDD      TopMetal1      4430    0.0297     0.9815         33  (1112.520, 648.475) to (1112.520, 661.340)
   VDD      TopVia2        1974    0.0249     0.4974         20  (3969.000, 661.340) via6_7_2200_4000_2_1_1960_1960
   VDD      TopMetal2     10296    0.0000  3.063e-11         64  (39.880, 661.340) to (49.880, 661.340)
   VSS      Metal1       488310    0.1571    0.06911       0.44  (1817.715, 1371.755) to (1817.835, 1371.755)
   VSS      Via1           2669    0.0158    0.03166          2  (379.700, 1440.180) via1_2_2200_440_1_5_410_410
   VSS      Metal4          872    0.0107    0.05997       5.62  (753.260, 1535.530) to (753.260, 1538.015)
   VSS      Via4           3541    0.0158    0.03166          2  (379.700, 1440.180) via4_5_2200_440_1_5_410_410
   VSS      Metal5         1467    0.0105    0.04217          4  (1501.890, 1535.530) to (1504.520, 1535.530)
   VSS      TopVia1        2883    0.0232      0.065        2.8  (1067.090, 1535.530) via5_6_2200_2000_1_2_840_840
   VSS      TopMetal1      4419    0.0287     0.9461         33  (2087.160, 631.340) to (2087.160, 648.065)
   VSS      TopVia2        2037    0.0240     0.4794         20  (3943.800, 631.340) via6_7_2200_4000_2_1_1960_1960
   VSS      TopMetal2     10692    0.0000  5.421e-17         64  (29.880, 631.340) to (37.080, 631.340)
   clock    Metal2            1    0.0007  0.0002678        0.4  clknet_20_7__f_clk at (2495.520, 1285.080) 0.200 um
   clock    Metal3          282    0.0143   0.005721        0.4  clknet_leaf_149_clk at (3206.400, 1453.620) 0.200 um
   clock    Metal4           52    0.0149    0.00596        0.4  clknet_leaf_73_clk at (1812.480, 1355.340) 0.200 um
   clock    Metal5          237    0.0419    0.01676        0.4  clknet_30_40__f_clk at (3268.700, 1592.220) 0.200 um
   sign     Metal3            1    0.0006  0.0002266        0.4  u_datapath.u_delay.broadcast_out[2] at (1068.960, 1306.620) 0.200 um
   sign     Metal4            7    0.0016    0.00065        0.4  g_link[3].u_link.bc_sgn[0] at (3551.520, 1269.660) 0.200 um
   sign     Metal5            8    0.0126   0.005026        0.4  net1469 at (3178.080, 1285.620) 0.200 um

Via2 and Via3 repeat Via1's line at every level. The clock and sign nets' via lines are left out,
because they name the same nets with the same figures as the wire lines: every narrowest wire
(0.2 um) and every smallest via (one cut) has the same 0.4 mA limit.

Release 1.3
-----------

``make signoff`` runs the check at every level of both builds, as ``make current-density``.
In release 1.3's release run (commit 387ea09, sign-off runs S53 to S56) all four levels passed:

====================  ======  =======  =======  =======  ======  =======
level                 run     supply,  supply,  clock    sign    verdict
                              wires    vias
====================  ======  =======  =======  =======  ======  =======
``dtl_corr``          S53     0.0945   0.0271   0.0393   0.0052  PASS
``bislig_dtl``        S54     0.1591   0.0250   0.0451   0.0094  PASS
``dtl_corr_l128``     S55     0.1138   0.0293   0.0792   0.0065  PASS
``bislig_dtl_l128``   S56     0.1346   0.0256   0.0422   0.0119  PASS
====================  ======  =======  =======  =======  ======  =======

The worst supply items are again Metal1 followpins. At 120 lags the partition's worst supply
ratio fell from 0.1230 to 0.0945 with its power, and the gated clocks brought more clock nets
into the check (the gates' outputs and their buffers). The worst clock item, a net of the
derivative's partition's tree (``clknet_9_3_0_clk``, Via4 and 0.2 um of Metal5), stays below 0.08
of its limit. The tables of every layer are in
``build/current-density/LEVEL.current-density.txt`` of the run.
