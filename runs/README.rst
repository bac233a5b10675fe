Layout runs
===========

Bislig-DTL is laid out in two levels: the partition ``dtl_corr`` first, then the top
``bislig_dtl`` with four copies of it. Each run below went through the Makefile's stages
(``make final-LEVEL``), and the records beside this file tell what a run decided. Sign-off
runs are listed with the layout they judged.

You can read the columns as follows. WNS and TNS are the setup figures of functional mode at
the slow corner, and hold is the worst hold slack at the fast corner, from
``make timing-LEVEL TIMING_STAGE=STAGE`` on the last database of the run (estimated wires
after the clock tree, extracted wires after routing). Where WNS is 0, the worst slack follows
in parentheses. Overflow is the number of tracks over the derated capacity at the end of
global routing, and DRC is the router's count of violations after its last iteration. Area is
the design area that the flow reports, cells and macros together, in um2. A source given as
``HASH+`` is that commit with uncommitted changes.

Layouts
-------

===  ==========  ========  ==========  =========  ===  =========  ========  ===  =========  ====================
run  level       source    stage       WNS (ns)   TNS  hold (ns)  overflow  DRC  area       record
===  ==========  ========  ==========  =========  ===  =========  ========  ===  =========  ====================
1    dtl_corr    71e4a3b+  clock tree  0 (+0.79)  0    +0.09      \-        \-   570,759    Partition clock tree
2    dtl_corr    71e4a3b+  GDS         0 (+1.21)  0    +0.07      0         0    570,119    Partition clock tree
3    bislig_dtl  1c0c6b0+  global      0 (+0.65)  0    +0.10      1         \-   \-         Top channels
                           route
4    bislig_dtl  48e6660+  GDS         0 (+0.21)  0    +0.09      0         0    5,224,867  Top channels
5    dtl_corr    3685ffd+  GDS         0 (+0.97)  0    +0.07      0         0    570,660    Partition layout
6    bislig_dtl  3685ffd+  GDS         not timed  \-   \-         2         0    \-         Top reset bypass
7    bislig_dtl  3685ffd+  GDS         not timed  \-   \-         1         0    \-         Top reset bypass
8    bislig_dtl  3685ffd+  global      not timed  \-   \-         1         \-   \-         Top reset bypass
                           route
9    bislig_dtl  1beb512+  GDS         0 (+0.48)  0    +0.09      2         0    5,225,959  Top reset bypass
10   bislig_dtl  df2d4cb+  GDS         0 (+0.42)  0    +0.06      0         0    \-         Top capacitance
11   bislig_dtl  df2d4cb+  GDS         0 (+0.29)  0    +0.08      0         0    \-         Top capacitance
12   bislig_dtl  df2d4cb+  GDS         0 (+0.42)  0    +0.09      0         0    \-         Top capacitance
13   bislig_dtl  df2d4cb+  GDS         0 (+0.44)  0    +0.09      0         0    5,225,780  Top layout
14   dtl_corr    d9bbc33   GDS         0 (+0.84)  0    +0.09      0         0    570,660    Fill and density
15   bislig_dtl  d9bbc33   GDS         0 (+0.50)  0    +0.10      0         0    5,226,457  Fill and density
16   bislig_dtl  72b1829   GDS         0 (+0.41)  0    +0.10      0         0    5,226,527  Release 1.0
17   bislig_dtl  8a2cd46   GDS         0 (+0.41)  0    +0.10      0         0    5,226,232  Reset bypass ECO at
                                                                                            the top
18   dtl_corr    f83de16   GDS         0 (+0.89)  0    +0.10      0         0    592,175    Derivative at 128
     \_l128                                                                                 lags
19   bislig_dtl  f83de16   GDS         0 (+0.22)  0    +0.10      0         0    5,398,920  Derivative at 128
     \_l128                                                                                 lags
20   dtl_corr    809578f   GDS         not timed  \-   \-         \-        \-   \-         Release 1.2 runs
     \_l128
21   bislig_dtl  809578f   GDS         0 (+0.28)  0    +0.10      0         0    5,398,924  Derivative at 128
     \_l128                                                                                 lags
22   dtl_corr    7c4fe8b   GDS         0 (+0.83)  0    +0.10      9         0    572,764    Release 1.3 runs
23   bislig_dtl  7c4fe8b   GDS         0 (+0.35)  0    +0.09      1         0    5,253,841  Release 1.3 runs
24   dtl_corr    7c4fe8b   GDS         0 (+0.86)  0    +0.09      1         0    601,740    Release 1.3 runs
     \_l128
25   bislig_dtl  7c4fe8b   GDS         0 (+0.25)  0    +0.10      1         0    \-         Release 1.3 runs
     \_l128
26   bislig_dtl  387ea09   GDS         0 (+0.43)  0    +0.09      1         0    5,480,823  Release 1.3 runs
     \_l128
27   dtl_corr    86f97d6   GDS         0 (+0.73)  0    +0.08      2         0    574,049    Spare cells
28   bislig_dtl  86f97d6   GDS         0 (+0.21)  0    +0.08      2         0    5,276,603  Spare cells
29   dtl_corr    86f97d6   GDS         0 (+0.90)  0    +0.07      10        0    613,933    Spare cells
     \_l128
30   bislig_dtl  86f97d6   GDS         0 (+0.59)  0    +0.10      2         0    5,551,926  Spare cells
     \_l128
31   dtl_corr    7e48aed   GDS         0 (+0.90)  0    +0.14      10        0    613,933    Spare cells
     \_l128
32   bislig_dtl  e5dd482   GDS         0 (+0.81)  0    +0.09      1         0    5,275,621  Spare cells
33   bislig_dtl  e5dd482   GDS         0 (+0.79)  0    +0.10      2         0    5,563,964  Spare cells
     \_l128
34   dtl_corr    8bb8c3d   GDS         0 (+0.93)  0    +0.08      1         0    574,013    Release 1.5 runs
35   bislig_dtl  8bb8c3d   GDS         0 (+0.55)  0    +0.10      2         0    5,272,005  Release 1.5 runs
36   dtl_corr    8bb8c3d   GDS         0 (+0.70)  0    +0.14      13        0    612,955    Release 1.5 runs
     \_l128
37   bislig_dtl  8bb8c3d   GDS         0 (+0.54)  0    +0.09      2         0    5,554,103  Release 1.5 runs
     \_l128
38   dtl_corr    8e018a8   GDS         0 (+0.86)  0    +0.10      1         0    576,165    Release 1.5 runs
39   bislig_dtl  8e018a8   GDS         0 (+0.89)  0    +0.08      1         0    5,277,300  Release 1.5 runs
40   dtl_corr    8e018a8   GDS         0 (+0.96)  0    +0.13      20        0    612,986    Release 1.5 runs
     \_l128
41   bislig_dtl  8e018a8   GDS         0 (+0.49)  0    +0.10      2         0    5,559,709  Release 1.5 runs
     \_l128
42   dtl_corr    20961ba   GDS         0 (+0.86)  0    +0.10      1         0    576,165    Release 1.6 runs
43   bislig_dtl  20961ba   GDS         0 (+0.49)  0    +0.08      2         0    5,274,220  Release 1.6 runs
44   dtl_corr    20961ba   GDS         0 (+0.96)  0    +0.12      20        0    612,986    Release 1.6 runs
     \_l128
45   bislig_dtl  20961ba   GDS         0 (+0.46)  0    +0.09      7         0    5,560,310  Release 1.6 runs
     \_l128
46   dtl_corr    2e4357c   GDS         0 (+0.86)  0    +0.10      1         0    576,165    Release 1.6 runs
47   bislig_dtl  2e4357c   GDS         0 (+0.45)  0    +0.10      1         0    5,269,460  Release 1.6 runs
48   dtl_corr    2e4357c   GDS         0 (+0.96)  0    +0.13      20        0    612,986    Release 1.6 runs
     \_l128
49   bislig_dtl  2e4357c   GDS         0 (+0.77)  0    +0.09      2         0    5,567,221  Release 1.6 runs
     \_l128
===  ==========  ========  ==========  =========  ===  =========  ========  ===  =========  ====================

Run 3 was timed after its clock tree, one stage before its last. Run 7 took a Metal3 reserve
of 0.45 and run 8 a pin-side SRAM halo of 15 um; both were taken back. Run 9 repeats run 6
with the same sources for the layout. From run 10 on, the top has the narrower outline with
channels of 39.84 um. Runs 14 and 15 add Activ and metal fill to both levels, and their
slack is read with the fill in the flow's extraction, which costs the partition 0.13 ns against
run 5. Run 16 rebuilds the top with the reset bypass into the partitions bounded in its
test-mode repair. Runs 14 and 16 are the layouts of release 1.0. Run 17 is run 16 with seven
buffers taken out of the chain from ``rst_n`` to the reset bypass by a scripted ECO stage on the
routed database.
Runs 18 and 19 are the first layouts of the derivative at 128 lags, built with ``make LAGS=128``
in folders of their own. At the same commit, f83de16, the released build was synthesized and laid
out again and gave the GDS files of runs 14 and 17 byte for byte.
Run 21 is the derivative's top with its setup ECO on the routed database (two cells resized),
timed here with the flow's extraction and the fill in ``make LAGS=128 timing-bislig_dtl_l128
TIMING_STAGE=6_final`` in the working checkout; run 20 is the derivative's partition rebuilt at
the same commit, which gave the GDS of the first release run (534e02d2f323) and was not timed
apart from its sign-off. Both were rebuilt byte for byte in the second release run.
Runs 22 to 25 are the layouts of the counter gates and of the delay memory's single read, built
in the working checkout from the sources of commit 7c4fe8b; run 26 is run 25 with the reset
bypass's buffer chain thinned by the derivative top's ECO stage before its setup ECO (commit
387ea09). The release run of release 1.3 rebuilt runs 22, 23, 24 and 26 byte for byte.
Runs 27 to 30 are the first layouts with spare islands, built in the working checkout from the
sources of commit 86f97d6. Run 31 is the derivative partition with its hold margin raised, and
runs 32 and 33 are the tops with their capture registers at the SRAM pins, a setup margin in
their repairs, the sizing ECO against the corner rules and the wider reset bypass bound, each
on the partition of runs 27 and 31 (record *Spare cells*). The release run of release 1.4
rebuilt runs 27, 31, 32 and 33 byte for byte.

Sign-off runs
-------------

===  ==========  ======  =========================  ==========  =========  =====================================
run  level       layout  checks                     setup (ns)  hold (ns)  verdict
===  ==========  ======  =========================  ==========  =========  =====================================
S1   dtl_corr    run 2   whole                      +1.1644     +0.060704  FAIL, only on stale pending rows
S2   bislig_dtl  run 4   slack, electrical, clocks  -1.0637     +0.064324  FAIL, shift mode and two ports
S3   bislig_dtl  run 9   slack, electrical, clocks  +0.43217    +0.086543  partial, all items pass
S4   dtl_corr    run 5   whole, with ``--record``   +0.953868   +0.054602  FAIL, only on a stale pending row
S5   dtl_corr    run 5   whole                      +0.95387    +0.054602  PASS
S6   bislig_dtl  run 10  slack, electrical, clocks  +0.31362    +0.05601   FAIL, one output over its capacitance
S7   bislig_dtl  run 11  slack, electrical, clocks  +0.21799    +0.085229  FAIL, one port without a buffer
S8   bislig_dtl  run 12  slack, electrical, clocks  +0.34379    +0.089413  FAIL, one output over its capacitance
S9   bislig_dtl  run 13  slack, electrical, clocks  +0.42201    +0.086808  partial, all items pass
S10  bislig_dtl  run 13  whole, with ``--record``   +0.422013   +0.086808  FAIL, six unread inputs
S11  bislig_dtl  run 13  whole                      +0.422013   +0.086808  PASS
S12  dtl_corr    run 5   whole, ``make signoff`` A  +0.953868   +0.054602  PASS
S13  bislig_dtl  run 13  whole, ``make signoff`` A  +0.422013   +0.086808  PASS
S14  dtl_corr    run 5   whole, ``make signoff`` B  +0.953868   +0.054602  PASS
S15  bislig_dtl  run 13  whole, ``make signoff`` B  +0.422013   +0.086808  PASS
S16  dtl_corr    run 14  whole, with ``--record``   +0.953868   +0.054602  PASS
S17  bislig_dtl  run 15  whole, ``make signoff``    +0.273589   +0.064665  PASS
S18  dtl_corr    run 14  whole, ``make signoff``    +0.953868   +0.054602  PASS
S19  dtl_corr    run 14  whole, ``--release``       +0.953868   +0.054602  PASS
S20  bislig_dtl  run 15  whole, ``--release``       \-          \-         stopped by hand after 9 minutes
S21  dtl_corr    run 14  whole, ``make signoff``    +0.953868   +0.054602  PASS
S22  bislig_dtl  run 16  whole, ``make signoff``    +0.40925    +0.071097  PASS
S23  dtl_corr    run 14  whole, ``--release``       +0.953868   +0.054602  PASS
S24  bislig_dtl  run 16  whole, ``--release``       +0.40925    +0.071097  PASS
S25  dtl_corr    run 14  whole, ``make signoff``    +0.953868   +0.054602  PASS
S26  bislig_dtl  run 17  whole, ``make signoff``    +0.40925    +0.071097  PASS
S27  dtl_corr    run 14  whole, ``make signoff``    +0.953868   +0.054602  PASS
S28  bislig_dtl  run 17  whole, ``make signoff``    +0.40925    +0.071097  PASS
S29  dtl_corr    run 14  whole, ``--release``       +0.953868   +0.054602  PASS
S30  bislig_dtl  run 17  whole, ``--release``       +0.40925    +0.071097  PASS
S31  dtl_corr    run 18  whole, with ``--record``   +1.0059     +0.051417  PASS
     \_l128                                                                                 lags
S32  bislig_dtl  run 19  whole, with ``--record``   +0.23256    +0.088017  FAIL: levels and LVS, no run
     \_l128                                                                                 of the partition in the build
                                                                                            folder
S33  dtl_corr    run 14  whole, ``make signoff``    +0.953868   +0.054602  PASS
S34  bislig_dtl  run 17  whole, ``make signoff``    +0.40925    +0.071097  PASS
S35  dtl_corr    run 18  whole, ``make signoff``    +1.005915   +0.051417  PASS
     \_l128
S36  bislig_dtl  run 19  whole, ``make signoff``    +0.232562   +0.088017  PASS
     \_l128
S37  dtl_corr    run 14  whole, ``--release``       +0.953868   +0.054602  PASS
S38  bislig_dtl  run 17  whole, ``--release``       +0.40925    +0.071097  PASS
S39  dtl_corr    run 18  whole, ``--release``       +1.005915   +0.051417  PASS
     \_l128
S40  bislig_dtl  run 19  whole, ``--release``       +0.232562   +0.088017  PASS
     \_l128
S41  dtl_corr    run 14  whole, ``make signoff``    +0.953868   +0.054602  PASS
S42  bislig_dtl  run 17  whole, ``make signoff``    +0.40925    +0.071097  PASS
S43  dtl_corr    run 20  whole, ``make signoff``    +1.005915   +0.051417  PASS
     \_l128
S44  bislig_dtl  run 21  whole, ``make signoff``    +0.238002   +0.088128  PASS
     \_l128
S45  dtl_corr    run 14  whole, ``--release``       +0.953868   +0.054602  PASS
S46  bislig_dtl  run 17  whole, ``--release``       +0.40925    +0.071097  PASS
S47  dtl_corr    run 20  whole, ``--release``       +1.005915   +0.051417  PASS
     \_l128
S48  bislig_dtl  run 21  whole, ``--release``       +0.238002   +0.088128  PASS
     \_l128
S49  dtl_corr    run 22  whole                      +0.941991   +0.068034  FAIL, only ``record`` (new power)
S50  bislig_dtl  run 23  whole                      +0.52824    +0.092242  FAIL: levels, LVS and record, no
                                                                           passing run of the partition
S51  dtl_corr    run 24  whole                      +0.966788   +0.050596  FAIL, only ``record`` (new power
     \_l128                                                                and cells)
S52  bislig_dtl  run 25  whole                      +0.261594   +0.0843    FAIL: levels, LVS and record, and
     \_l128                                                                DRC, whose run was killed
S53  dtl_corr    run 22  whole, ``make signoff``    +0.941991   +0.068034  PASS
S54  bislig_dtl  run 23  whole, ``make signoff``    +0.52824    +0.092242  PASS
S55  dtl_corr    run 24  whole, ``make signoff``    +0.966788   +0.050596  PASS
     \_l128
S56  bislig_dtl  run 26  whole, ``make signoff``    +0.579083   +0.084317  PASS
     \_l128
S57  dtl_corr    run 22  whole, ``--release``       +0.941991   +0.068034  PASS
S58  bislig_dtl  run 23  whole, ``--release``       +0.52824    +0.092242  PASS
S59  dtl_corr    run 24  whole, ``--release``       +0.966788   +0.050596  PASS
     \_l128
S60  bislig_dtl  run 26  whole, ``--release``       +0.579083   +0.084317  PASS
     \_l128
S61  dtl_corr    run 22  whole, ``make signoff``    +0.941991   +0.068034  PASS
S62  bislig_dtl  run 23  whole, ``make signoff``    +0.52824    +0.092242  PASS
S63  dtl_corr    run 24  whole, ``make signoff``    +0.966788   +0.050596  PASS
     \_l128
S64  bislig_dtl  run 26  whole, ``make signoff``    +0.579083   +0.084317  PASS
     \_l128
S65  dtl_corr    run 22  whole, ``--release``       +0.941991   +0.068034  PASS
S66  bislig_dtl  run 23  whole, ``--release``       +0.52824    +0.092242  PASS
S67  dtl_corr    run 24  whole, ``--release``       +0.966788   +0.050596  PASS
     \_l128
S68  bislig_dtl  run 26  whole, ``--release``       +0.579083   +0.084317  PASS
     \_l128
S69  dtl_corr    run 27  drc, lvs                   \-          \-         partial, all items pass
S70  bislig_dtl  ECO of  drc, lvs, antenna, timing  +0.138763   +0.080901  partial, all items pass
                 run 28
S71  dtl_corr    ECO of  drc, lvs, antenna, timing  +0.851711   +0.054715  partial, all items pass
                 run 27
S72  dtl_corr    run 27  whole                      +0.85299    +0.056036  PASS
S73  bislig_dtl  run 28  whole                      +0.138763   +0.080901  FAIL: levels, LVS and record, no
                                                                           passing run of the partition
S74  dtl_corr    run 29  whole                      +1.019311   +0.031486  FAIL, only ``record`` (new power
     \_l128                                                                and area)
S75  dtl_corr    run 31  whole                      +0.968249   +0.106649  FAIL, only ``record`` (new power
     \_l128                                                                and area)
S76  bislig_dtl  run 32  whole                      +0.7033     +0.092848  FAIL, only ``record`` (new power,
                                                                           area and slack)
S77  dtl_corr    run 27  whole, ``make signoff``    +0.85299    +0.056036  PASS
S78  bislig_dtl  run 32  whole, ``make signoff``    +0.7033     +0.092848  PASS
S79  dtl_corr    run 31  whole, ``make signoff``    +0.968249   +0.106649  PASS
     \_l128
S80  bislig_dtl  run 33  whole, ``make signoff``    +0.753372   +0.088989  PASS
     \_l128
S81  dtl_corr    run 27  drc, lvs                   \-          \-         partial, all items pass
S82  bislig_dtl  ECO of  drc, lvs, antenna, timing  +0.7033     +0.092848  partial, all items pass
                 run 32
S83  dtl_corr    ECO of  drc, lvs, antenna, timing  +0.851711   +0.054715  partial, all items pass
                 run 27
S84  dtl_corr    run 27  whole, ``--release``       +0.85299    +0.056036  PASS
S85  bislig_dtl  run 32  whole, ``--release``       +0.7033     +0.092848  PASS
S86  dtl_corr    run 31  whole, ``--release``       +0.968249   +0.106649  PASS
     \_l128
S87  bislig_dtl  run 33  whole, ``--release``       +0.753372   +0.088989  PASS
     \_l128
S88  dtl_corr    run 27  whole, ``make signoff``    +0.85299    +0.056036  PASS
S89  bislig_dtl  run 32  whole, ``make signoff``    +0.7033     +0.092848  PASS
S90  dtl_corr    run 31  whole, ``make signoff``    +0.968249   +0.106649  PASS
     \_l128
S91  bislig_dtl  run 33  whole, ``make signoff``    +0.753372   +0.088989  PASS
     \_l128
S92  dtl_corr    run 27  drc, lvs                   \-          \-         partial, all items pass
S93  bislig_dtl  ECO of  drc, lvs, antenna, timing  +0.7033     +0.092848  partial, all items pass
                 run 32
S94  dtl_corr    ECO of  drc, lvs, antenna, timing  +0.851711   +0.054715  partial, all items pass
                 run 27
S95  dtl_corr    run 27  whole, ``--release``       +0.85299    +0.056036  PASS
S96  bislig_dtl  run 32  whole, ``--release``       +0.7033     +0.092848  PASS
S97  dtl_corr    run 31  whole, ``--release``       +0.968249   +0.106649  PASS
     \_l128
S98  bislig_dtl  run 33  whole, ``--release``       +0.753372   +0.088989  PASS
     \_l128
===  ==========  ======  =========================  ==========  =========  =====================================

Sign-off runs after S98 follow in their own table:

====  ==========  ======  =========================  ==========  =========  =======================
run   level       layout  checks                     setup (ns)  hold (ns)  verdict
====  ==========  ======  =========================  ==========  =========  =======================
S99   dtl_corr    run 27  whole, ``make signoff``    +0.85299    +0.056036  PASS
S100  bislig_dtl  run 32  whole, ``make signoff``    +0.7033     +0.092848  PASS
S101  dtl_corr    run 31  whole, ``make signoff``    +0.968249   +0.106649  PASS
      \_l128
S102  bislig_dtl  run 33  whole, ``make signoff``    +0.753372   +0.088989  PASS
      \_l128
S103  dtl_corr    run 27  drc, lvs                   \-          \-         partial, all items pass
S104  bislig_dtl  ECO of  drc, lvs, antenna, timing  +0.7033     +0.092848  partial, all items pass
                  run 32
S105  dtl_corr    ECO of  drc, lvs, antenna, timing  +0.851711   +0.054715  partial, all items pass
                  run 27
S106  dtl_corr    run 34  whole, ``make signoff``    +0.992892   +0.061271  PASS
S107  bislig_dtl  run 35  whole, ``make signoff``    +0.585203   +0.074106  PASS
S108  dtl_corr    run 36  whole, ``make signoff``    +0.770501   +0.063517  PASS
      \_l128
S109  bislig_dtl  run 37  whole, ``make signoff``    +0.528658   +0.069625  PASS
      \_l128
S110  dtl_corr    run 38  whole, ``make signoff``    +0.946575   +0.066577  PASS
S111  bislig_dtl  run 39  whole, ``make signoff``    +0.856867   +0.082982  PASS
S112  dtl_corr    run 40  whole, ``make signoff``    +1.031002   +0.080298  PASS
      \_l128
S113  bislig_dtl  run 41  whole, ``make signoff``    +0.510394   +0.092397  PASS
      \_l128
S114  dtl_corr    run 42  whole, ``make signoff``    +0.9466     +0.0666    PASS
S115  bislig_dtl  run 43  whole, ``make signoff``    +0.5557     +0.0827    PASS
S116  dtl_corr    run 44  whole, ``make signoff``    +1.0310     +0.0803    PASS
      \_l128
S117  bislig_dtl  run 45  whole, ``make signoff``    +0.6145     +0.0886    PASS
      \_l128
S118  dtl_corr    run 46  whole, ``make signoff``    +0.9466     +0.0666    PASS
S119  bislig_dtl  run 47  whole, ``make signoff``    +0.4944     +0.0877    PASS
S120  dtl_corr    run 48  whole, ``make signoff``    +1.0310     +0.0803    PASS
      \_l128
S121  bislig_dtl  run 49  whole, ``make signoff``    +0.7320     +0.0921    PASS
      \_l128
S122  dtl_corr    run 46  whole, ``--release``       +0.9466     +0.0666    PASS
S123  bislig_dtl  run 47  whole, ``--release``       +0.4944     +0.0877    PASS
S124  dtl_corr    run 48  whole, ``--release``       +1.0310     +0.0803    PASS
      \_l128
S125  bislig_dtl  run 49  whole, ``--release``       +0.7320     +0.0921    PASS
      \_l128
====  ==========  ======  =========================  ==========  =========  =======================

The top's whole run S10 passed 29 checks and took 24 minutes, with the kit's extra DRC rules
left out as for a release. It failed only the structure check, on six inputs that the RTL does
not read (``paddr[1:0]``, ``penable`` and ``pprot[2:0]``). With these listed as allowed, with
their reasons, S11 passed on the same layout in 26 minutes. S1 and S4 failed on rows of open
items that no longer failed, and each of those rows was removed before the next run.

S16 judged the partition's filled layout, which ``make final`` built after the Activ and metal
fill were added to the flow (doc/plan.rst, section Fill), with the density rules and the kit's
extra rules. It passed 29 checks in about 35 minutes, its last check (DRC) ending at 2069 s, with
the slack of S5.

S17 and S18 come from a ``make signoff`` with ``--record`` in a fresh clone of commit 5238544,
the first candidate for release 1.0. It rebuilt layouts 14 and 15 byte for byte (the top's
``final.gds`` 1076968e, the partition's a13eaf63), and S18 gave every figure of S16 but the
simulation time. S17 passed 30 checks with the main and density rules, its last check (DRC)
ending at 2415 s. After it, the port budgets, the four-state reset check, the floorplan checks,
the equivalence proof of both routed netlists and the scan shift simulation passed, and flat
timing failed in ``shift`` at the slow corner: the reset through the bypass overruns its
7.52 ns bound into ``u_corr1`` and ``u_corr2`` by 0.618 ns. S19 passed the partition's release
bars in the same clone, and S20 was stopped once the cause was known. The record *Release 1.0*
gives the cause and the fix, which run 16 carries.

S21 to S24 are the release runs: a ``make signoff`` with ``--record`` in a fresh clone of
commit 72b1829, then ``--release`` at both levels in the same clone. The ``make signoff`` passed at both levels
and in every check of the project after them, flat timing included, and took 88 minutes. The
record *Release 1.0* gives the figures.

S25 and S26 come from ``make signoff`` in the working checkout at commit 81c61a0, without
``--record``. The top's layout is run 17, after the ECO on the reset bypass, and S26 gives the
worst setup and hold slack of S22 in ``func``: the ECO changed only the reset's path, whose
worst slack in ``shift`` at the slow corner is +0.8686 ns in S26. The top's DRC took 1,289 s
and the partition's 856 s. The record *Reset bypass ECO at the top* gives the cause.

S31 and S32 judged the 128-lag derivative in the working checkout. S31 passed at the partition
(commit 7b5bf2e). S32, on commit f4a2226, was run after the build folder had been emptied and the layouts
rebuilt from fc9a738 (``final.gds`` 534e02d2f323 and d4be6585a0ff), without the partition's own
run in it: it passed 28 checks, setup and hold included, and failed ``levels`` (no run of the
partition has judged its GDS) and the ``inside`` item of LVS for the same reason. Its power,
35.56 mW, leaves the four partitions out for the same reason, so its recorded figures were not
kept. The record *Derivative at 128 lags* gives the figures.

S33 to S36 come from the first release run of release 1.2, a ``make signoff`` with ``--record``
in a fresh clone of commit 8e8d58d, which rebuilt all four layouts (the derivative's with the
checksums of the working checkout's rebuild), and S37 to S40 from ``--release`` in the same
clone. The one check of the project that failed there, the derivative's flat setup with the
hand-off's parasitics, led to the top's setup ECO of run 21. S41 to S44 come from the second
release run, a ``make signoff`` with ``--record`` in a fresh clone of 809578f, in which every
check of the project passed at both builds, and S45 to S48 from ``--release`` in that clone.
The record *Release 1.2 runs* gives the figures.

S49 to S52 judged the layouts of the counter gates in the working checkout, four side by side
on four cores each, without ``--record``. Each failed ``record`` on its new power and, at the
tops, ``levels`` and the ``inside`` item of LVS, since no passing run of the partition was in
the build folder, and their power (30.47 and 30.40 mW) leaves the partitions out for the same
reason. The DRC of S52 was killed at 7.3 GB while the four runs and two antenna checks shared
the machine. S53 to S56 come from the first release run of release 1.3, a ``make signoff`` with
``--record`` in a fresh clone of 387ea09, in which one check of the project timed out (top
mutant 110's induction at 128 lags), and S57 to S60 from ``--release`` in that clone. S61 to S64
come from the second release run, a ``make signoff`` with ``--record`` in a fresh
clone of 06c7761, in which every check of the project passed at both builds, and S65 to S68
from ``--release`` in that clone. The record *Release 1.3 runs* gives the figures.

S69 to S71 belong to the first run of the metal-only ECO trial (``make eco-trial``), on layout
runs 27 and 28 in the working checkout. S69 judged the partition's base GDS, which the top's ECO
takes in, and S70 and S71 the ECO layouts of both levels. S72 to S76 judged the layouts with
spare islands in the working checkout without ``--record``, each beside other runs on four to
six cores. S73 ran before any run of the partition was in the build folder, and S74 read the
derivative partition's hold at +0.031 ns, which led to run 31 (record *Spare cells*).
S77 to S80 come from the release run of release 1.4, a ``make signoff`` with ``--record`` in a
fresh clone of 1fdd8f9, and S84 to S87 from ``--release`` in that clone. S81 to S83 belong to
``make -j 3 eco-trial`` at f8cf982 in the same clone, after the ECO trial had stopped inside the
``make signoff``. S88 to S98 come from the second release run of release 1.4, a ``make
signoff`` with ``--record`` in a fresh clone of 017fef8, which built layout runs 27, 32, 31
and 33 again byte for byte: S88 to S91 are its sign-offs, S92 to S94 its ECO trial and S95 to
S98 the ``--release`` runs in that clone. The record *Release 1.4 runs* gives the figures.
S99 to S105 come from one more ``make signoff`` with ``--record`` in a fresh clone of 35ed797,
which adds the simulation of the trial changes to it, on the same layouts.
S106 to S109 come from the first release run of release 1.5, a ``make signoff`` with
``--record`` in a fresh clone of 8bb8c3d, which laid out runs 34 to 37 and in which flat timing
with the hand-off's parasitics and the mutant inductions failed. S110 to S113 come from the
second, in a fresh clone of 8e018a8, which laid out runs 38 to 41. The record *Release 1.5
runs* gives the figures.
S114 to S117 come from the release run of release 1.6, whose layouts (runs 42 to 45) a ``make
signoff`` with ``--record`` built in a fresh clone of 20961ba, and whose sign-off ran again at
26effea in the same clone after the top's lockup latch was listed. S118 to S121 come from the
second release run of release 1.6, a ``make signoff`` with ``--record`` in a fresh clone of
2e4357c, which laid out runs 46 to 49; the partitions' runs repeat runs 42 and 44 byte for byte.
S122 to S125 are ``signoff run CONFIG --release`` at all four levels in the same clone at
3028d9e, on the same layouts, each with its own ``--out``.
The record *Release 1.6 runs* gives the figures.

S27 to S30 are the release runs of release 1.1: a ``make signoff`` with ``--record`` in a fresh
clone of commit c8e5ba2, then ``--release`` at both levels in the same clone, each with its own
``--out``. The record *Release 1.1* gives the figures.

S12 to S15 come from two runs of ``make signoff``, each in a fresh clone with an empty build
folder: A at commit 6a14833 and B at e606b21. Each rebuilt the layouts of runs 5 and 13 byte for
byte and passed at both levels and in all of the project's own checks. They are in the record
*Sign-off from a clean checkout*.

The stricter antenna check, which ``make signoff`` runs at all four levels, is in the record
*Stricter antenna check*, the extra DRC rules at the top in the record *Extra DRC rules at the top*, a check of
the partition's density in the record *Density rules of the partition*, and
flat timing across both levels in the record *Flat timing*. The views for chip integration that
``make handoff`` writes from the layouts of record are in the record *Hand-off views*, and the
check of the partition's pin assignment in its four placed contexts on the refilled top is in the
record *Pin assignment in the placed contexts*.

The mutants that survive sign-off's mutant check, and the proofs of six of them, are in the
record *Mutant survivors*.

The hand-off's parasitics at each corner and their comparison with sign-off's are in the record
*Parasitics at each corner*, the ECO that this comparison called for in the record *Reset
bypass ECO at the top*, and the arc comparison and correction of the six timing views in the
record *Timing views without optimism*. The scan description of the hand-off and its check are
in the record *Scan description in the hand-off*.

A wrapper with two copies of the block, laid out, checked and timed from the hand-off views
alone (``make trial-wrapper``), and the faults that it found in the views, are in the record
*Trial integration of two copies*.
