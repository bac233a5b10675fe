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
``make LAGS=128 equiv-routed``                         EQUIVALENT at both levels, the top's ECO
                                                       netlist included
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
(record *Release 1.2*).

Pictures
--------

``doc/images/dtl_corr_l128.png`` and ``doc/images/bislig_dtl_l128.png`` were drawn from the
release run's routed layouts by ``make LAGS=128 doc-images`` (which runs
``scripts/layout_pictures.py``) in the same clone.

.. image:: ../doc/images/bislig_dtl_l128.png
   :width: 640
   :alt: routed 128-lag top with its four partitions along the south and the strip of SRAMs
         and logic along the north
