Derivative at 128 lags
======================

The derivative builds the same modules ``dtl_corr`` and ``bislig_dtl`` with 128 lags per
partition, as the levels ``dtl_corr_l128`` and ``bislig_dtl_l128``. The lag count is the
macro ``DTL_LAGS`` of ``rtl/dtl_pkg.sv``, 120 unless a build sets it, and ``make LAGS=128``
sets it in synthesis, equivalence and simulation and keeps every output in folders of its own
(``build/dtl_corr_l128``, ``build/bislig_dtl_l128``, ``build/handoff_l128`` and so on). The
layout settings are the modules', with an outline file for each build
(``flow/dtl_corr_l128/outline.mk``, ``flow/bislig_dtl_l128/outline.mk``).

Sources: 12f7839 to f83de16, layouts built at f83de16.

The released build stays as it was
----------------------------------

With the option in place, the released build was synthesized and laid out again from f83de16
(``make final views``, 17 flow stages in 5 minutes). Both netlists of synthesis came out byte
for byte as before, and so did both GDS files::

   a13eaf63943e...  build/dtl_corr/final.gds
   2611002ec68f...  build/bislig_dtl/final.gds

The equivalence proofs of the routed netlists against the changed RTL passed at both levels
(``make equiv-routed``, the top's ECO netlist included)::

   equiv: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...

Partition outline
-----------------

``flow/floorplan.py dtl_corr_l128`` sizes the partition from its first synthesis, as for the
released build (doc/plan.rst, section Floorplan). Flops count at the size of the scan flop that
replaces them.

==============================  ====================  ====================
figure                          released build        derivative
==============================  ====================  ====================
cells at first synthesis        17,036                18,109
clock gates                     15                    16
cell area, flops at scan size   349,334 um2           371,128 um2
two bank SRAMs                  192,533 um2           192,533 um2
core at 48%, aspect 1.30        931.68 x 1213.38 um   950.40 x 1236.06 um
die, 4.80 and 3.78 um margins   941.28 x 1220.94 um   960.00 x 1243.62 um
die area                        1,149,246 um2         1,193,875 um2
limit                           1,160,000 um2         1,240,000 um2
==============================  ====================  ====================

The specification's earlier trial gave 18,128 cells at 128 lags, 19 more than this synthesis.
The SRAM pair stays stacked at the south (bank 1 in MX against the south edge, bank 0 in R0
above it), with a read-add-write channel of 78.49 um between the pin rows, and each bank now
uses all 256 words.

Top outline
-----------

``flow/floorplan.py bislig_dtl_l128`` places four copies of the new partition in a row with
channels of 83 sites (39.84 um), the same south rows, the 55 um gap and the 290 um north strip.

==============================  ====================  ====================
figure                          released build        derivative
==============================  ====================  ====================
die                             3924.00 x 1595.16 um  3998.88 x 1617.84 um
aspect                          2.46:1                2.47:1
die area                        6,259,408 um2         6,469,571 um2
limit                           6,320,000 um2         6,650,000 um2
partition origins, x (um)       19.68, 1000.80,       19.68, 1019.52,
                                1981.92, 2963.04      2019.36, 3019.20
channels                        39.84 um              39.84 um
==============================  ====================  ====================

The port budgets of the partition are those of the released build, and ``make LAGS=128
budgets`` sums them with the top's parts on every crossing path within the period (18 passed,
0 failed). The pin assignment holds in the four placed contexts of the routed top (``make
LAGS=128 check-contexts``: 67 pins alike in 4 contexts apart from the allowed differences),
and both floorplan checks passed.

Layouts
-------

Runs 18 (partition) and 19 (top) in ``runs/README.rst``. The partition took 62 s from
synthesis to GDS on 8 threads, the top 156 s.

=============================  ======================  ======================
figure                         ``dtl_corr_l128``       ``bislig_dtl_l128``
=============================  ======================  ======================
utilization after routing      50.4%                   85.3%
design area                    592,175 um2             5,398,920 um2
scan chains                    4 of 864 to 871 flops   4 of 86 to 762 flops
clock buffers                  209                     477
repair buffers                 1,526                   2,428
antenna cells                  27                      272
global route overflow          0                       0
router violations              0                       0
=============================  ======================  ======================

Slack in ``func``, setup at the slow corner and hold at the fast one
(``make LAGS=128 timing-LEVEL TIMING_STAGE=STAGE``):

=================================  =================  =================
stage                              partition, ns      top, ns
=================================  =================  =================
placement, ideal clocks            +0.55 / -0.23      -0.08 / -0.25
clock tree, estimated wires        +0.88 / +0.10      +0.33 / +0.10
global route                       +0.51 / +0.10      +0.05 / +0.10
routed, extracted wires            +0.89 / +0.10      +0.22 / +0.10
=================================  =================  =================

The placed top's -0.08 ns, with ideal clocks, is on the reset from the main synchronizer to the
interpolator's taps, and the clock tree takes it up. The routed partition's worst setup path
runs from ``rst_n`` to the sweep's write address.

Sign-off and the project's checks
---------------------------------

In the working checkout, on the layouts above (runs 18 and 19 of ``runs/README.rst``):

=====================================================  ==========================================
run or check                                           result
=====================================================  ==========================================
sign-off of ``dtl_corr_l128``, ``-j 8 --record``       SIGNOFF PASS (S31, commit 7b5bf2e): setup
\                                                      +1.0059 ns, hold +0.051417 ns, 37.489 mW
sign-off of ``bislig_dtl_l128``, ``-j 8 --record``     SIGNOFF FAIL (S32, commit f4a2226): 28
\                                                      checks passed, setup +0.23256 ns, hold
                                                       +0.088017 ns; ``levels`` and LVS
                                                       ``inside/dtl_corr`` failed, since the
                                                       build folder held no run of the partition
``make LAGS=128 budgets``                              18 passed, 0 failed
``make LAGS=128 check-floorplan``                      PASS at both levels (0 misses)
``make LAGS=128 check-contexts``                       PASS, 67 pins alike in 4 contexts
``make LAGS=128 equiv-routed``                         EQUIVALENT at both levels (the
                                                       derivative's top had no ECO stage
                                                       then; earlier text said that its ECO
                                                       netlist was included)
``make LAGS=128 fourstate``                            RESET CHECK PASS
``make LAGS=128 scan-sim-LEVEL``, both levels          SCAN SIM PASS at both levels
``make LAGS=128 handoff``                              23 files; no arc of the six views more
                                                       than 5 ps optimistic (sweep with
                                                       ``sg13g2_buf_4`` alone, before d469ff0)
early sign-off of the top, layout checks only          every check passed, slack 45 of 45
(``build/signoff-early/bislig_dtl_l128-layout``)
=====================================================  ==========================================

Apart from S32, these ran before the build folder was emptied by a restart of the machine, on
the commits of f83de16 to fc9a738, whose layouts are those of runs 18 and 19. S32 ran after the
layouts had been rebuilt from fc9a738 (``final.gds`` 534e02d2f323 for the partition and
d4be6585a0ff for the top). The first build's checksums were not written down, so it is not
shown that these are byte for byte the layouts of runs 18 and 19. S32 ran without the partition's own run in the build folder, which ``levels`` needs. Its power of
35.56 mW is the top's own cells alone, for the same reason. The sign-off of both derivative
levels together, the flat timing, the filled layout's timing, the hand-off timing, the trial of
two copies and the mutant inductions at 128 lags are in the release run of ``make signoff``
(record *Release 1.2 runs*).

Setup ECO of the top
--------------------

The release run at 8e8d58d found the filled top short of setup at the slow corner, timed flat
with the hand-off's parasitics: -0.0424 ns in ``func``, -0.0426 ns in ``shift``, on the APB
crossing from ``u_apb.address[7]`` to ``u_loops.product_i[30]`` (record *Release 1.2 runs*).
Sign-off's extraction, without the fill, had +0.232562 ns on the same layout. The hand-off's
slow rules are the calibrated rules scaled layer by layer by the kit's max-to-nominal ratios
(capacitance +12 to +16%, resistance +17 to +36%), and with them the fill took 0.10 ns off
this path: the top alone, extracted so without the fill, gave +0.0604 ns, and with it
-0.0426 ns.

Commit 809578f gives ``bislig_dtl_l128`` a scripted ECO stage of its own on the routed
database, ``flow/scripts/eco_setup.tcl`` with the settings of ``flow/bislig_dtl_l128/eco.mk``
(the released top keeps its bypass ECO, and its GDS stays as it was). The stage:

* puts the metal fill in as the fill stage does (``flow/scripts/fill_procs.tcl``, now shared
  by both), extracts the slow and fast corners with the hand-off's rules and the technology
  LEF's cut resistances, and takes the fill out again;
* reads the top's constraints in the functional mode behind the clock tree, as sign-off does
  (the flow's own mode leaves scan enable free, and so times shift paths at 7.52 ns);
* sizes one cell a round on the worst path at the slow corner, to the next smaller or larger
  drive of its kind, keeping the change that gains most at that path's end while no other
  end gets worse and hold at the fast corner stays at or above the lower of its start and
  0.05 ns, until the worst path has 0.05 ns (the margin for the new routes and the fill
  around them);
* takes the decap and fill cells from under each resized cell, legalizes, takes the wires of
  every net of a changed or moved cell out, routes them again, checks routing and antennas,
  fills the gaps, extracts again as before and fails if setup or hold is still missed.

The router's own setup repair, given only sizing and also with every move, took back each
change that it tried on this path (``tools/README.rst``, section "Setup ECO of the derivative's
top"). From ``build/bislig_dtl_l128/flow_eco.log`` of the rebuild at 809578f::

   eco: before the repair, slow corner: setup -0.0424 ns, hold +0.2848 ns
   eco: round 1, rebuffer2164 from sg13g2_inv_1 to sg13g2_inv_2: u_loops.product_i[30]$_DFF_PP0_/D -0.0424 -> +0.0550 ns, worst +0.0481 ns
   eco: round 2, fanout7155 from sg13g2_buf_2 to sg13g2_buf_4: u_loops.product_i[30]$_DFF_PP0_/D +0.0481 -> +0.1130 ns, worst +0.0641 ns
   eco: 2 cells resized
   eco: 2 decap and fill cells taken out
   eco: 4 nets to route again, 4 of them with wires taken out
   eco: after the repair, slow corner: setup +0.0641 ns, hold +0.2848 ns
   eco: after the repair, fast corner: setup +2.9749 ns, hold +0.0915 ns

The routing had no violations and no antenna faults. Run with ``ECO_ROUNDS=0`` on a copy of the
routed database, the stage changed nothing and stopped with ``eco: timing still missed after
the repair`` at -0.0424 ns, and wrote no database. The top's GDS is now 486158919289; the
partitions' and the released build's GDS are unchanged (534e02d2f323, a13eaf63943e,
2611002ec68f). In the working checkout, ``make -j 4 LAGS=128 handoff-timing`` then timed the
flat layout with the hand-off's parasitics at +0.0641 / +0.0950 ns (``func``, slow setup /
fast hold) and +0.1064 / +0.0950 ns (``shift``); the whole target needs sign-off's
parasitics too, and passed in the second release run with the same figures (record *Release
1.2 runs*).

Pictures
--------

``doc/images/dtl_corr_l128.png`` and ``doc/images/bislig_dtl_l128.png`` were drawn from the
second release run's routed layouts (commit 809578f, after the top's setup ECO) by ``make LAGS=128 doc-images`` (which runs
``scripts/layout_pictures.py``) in the same clone.

.. image:: ../doc/images/bislig_dtl_l128.png
   :width: 640
   :alt: routed 128-lag top with its four partitions along the south and the strip of SRAMs
         and logic along the north
