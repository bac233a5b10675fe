Release 1.3 runs
================

Release 1.3 takes the power of every level of both builds at least 10% below release 1.2's on
the testbench's ``workload`` run. Its two changes are the partition's counter gates and the top's
single read of the delay memory (*Bislig-DTL plan*, section "Scan and clock gating", and
*Bislig-DTL specification*, section "Delay memory"). The record *Power* gives the breakdown
that named them and their estimates at global route.

The workload is the specification's: its testbench, memory and cell models and both builds'
cases are in the specification's lock, and the project's copies already equalled them
(``signoff lock``: 0 of 56 locked files missing or changed).

First layouts
-------------

The working checkout laid out both builds from the sources of commit 7c4fe8b (layout runs 22
to 25) and judged them with sign-off without ``--record`` (S49 to S52), then ran the project's
checks. Every sign-off check that could judge passed, and every check of the project passed at
120 lags. At 128 lags flat timing failed in shift mode at the slow corner, by 0.0639 ns with
sign-off's parasitics and by 0.0473 ns with the fill in the flow's extraction::

   every path, setup -0.0639: rst_n -> u_corr0/u_sweep.write_data[5]$_DFF_PN0_/RESET_B

The path runs from the ``rst_n`` pin through the reset bypass into ``u_corr0`` under its
7.52 ns bound. Release 1.2's derivative met it with +0.371 ns. The top's router had strung
nineteen buffers between the pin and the bypass multiplexer (2.18 ns, against 1.35 ns through
eleven in release 1.2), and the flow does not time this path, since it holds ``test_mode`` low.
The released build's top had the same fault in release 1.0 and thins that chain with its ECO
stage (``flow/scripts/eco_bypass.tcl``). A first attempt, leaving ``test_mode`` free in the
flow with a false path from it, took the 120-lag top's worst setup in the flow's own timing of
its final database from +0.35 to -0.01 ns, on the delay memory's address, and was dropped. Commit 387ea09 runs the thinning at the derivative's top as well,
ahead of its setup ECO: nine of the nineteen buffers came out (run 26), and flat timing of the
thinned top with sign-off's parasitics read +0.7914 ns on that path.

First release run, at 387ea09
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 387ea09 with an empty
build folder. It laid out the 120-lag build and then the 128-lag build on the router's eight
threads, then signed off each build and ran its checks beside the other's (seven sign-off jobs
a build). It took 155 minutes and ended with exit 2: every sign-off passed, and one check of
the project failed at 128 lags. The specification's lock was copied beside the clone after the partitions' and the
120-lag top's runs had started, so only the derivative's top judged the lock there. The release
runs below judged it at every level, and ``signoff lock`` passed in the working checkout.

Layouts
~~~~~~~

====================  ==============  =========================================================
level                 ``final.gds``   compared with
====================  ==============  =========================================================
``dtl_corr``          d900a9506266    layout run 22 of the working checkout, equal
``bislig_dtl``        d92880a5a7bb    layout run 23 of the working checkout, equal
``dtl_corr_l128``     dadd1e0dcfa5    layout run 24 of the working checkout, equal
``bislig_dtl_l128``   bfff6fc0b0d8    layout run 26 of the working checkout, equal
====================  ==============  =========================================================

``make release-1.2``, inside the run at 120 lags, laid out 809578f again at both builds and got
release 1.2's four checksums (a13eaf63943e, 2611002ec68f, 534e02d2f323, 486158919289).

Sign-off
~~~~~~~~

===  ===================  ===========  =========  =======  ========  ===  ==========================
run  level                setup, ns    hold, ns   IR drop  power,    DRC  verdict
                                                           mW
===  ===================  ===========  =========  =======  ========  ===  ==========================
S53  ``dtl_corr``         +0.941991    +0.068034  0.051%   31.02     0    PASS, 28 checks, lock N/A
S54  ``bislig_dtl``       +0.52824     +0.092242  0.095%   154.53    0    PASS, 29 checks, lock N/A
S55  ``dtl_corr_l128``    +0.966788    +0.050596  0.061%   31.92     0    PASS, 28 checks, lock N/A
S56  ``bislig_dtl_l128``  +0.579083    +0.084317  0.100%   158.08    0    PASS, 30 checks
===  ===================  ===========  =========  =======  ========  ===  ==========================

Setup is the worst of both modes at the slow corner, hold at the fast corner, power at the
typical corner. ``--record`` rewrote the power, slack, area, cell, endpoint and wire figures of
all four levels in ``runs/signoff.csv``.

Checks of the project
~~~~~~~~~~~~~~~~~~~~~

One check failed: at 128 lags, top mutant 110's induction ran out of its 20 minutes::

   induct-top-110: TIMEOUT in 1172 s
   induct-top-110: FAIL (prover TIMEOUT, expected PASS)

It names an invariant for each of the 256 counter gates, 299 in all against 59 in release 1.2,
and had passed in 734 s in the working checkout beside other runs. Here the machine carried the
two builds' checks, the four release runs below, the continuous integration and the layout
pictures at once, about twice as many jobs as cores. Commit 06c7761 gives every induction 40
minutes, and the second run below repeats the release run at that commit. The same induction
at 120 lags passed.

Apart from it, both builds passed the port budgets (18 of 18), the four-state reset check, the floorplan checks
of both levels (the partitions at 49.3% after placement, with one lockup latch each), the pin
assignment in four contexts (67 pins), the equivalence proof of both routed netlists against the
changed RTL, the scan shift simulation through every chain at both levels, the current density
check (record *Current density check*), the power targets (31.02, 154.53, 31.92 and 158.08 mW
against 32.1, 160.7, 33.7 and 166.9), the hand-off with the arc comparison of the six views, the
scan check (20 chains as described, 15,383 scan flops at 120 lags), the flat timing with the
hand-off's parasitics (``handoff-timing: passed``), the trial of two copies, the settled
inductions (``caught-induct-4`` still different, ``retry-corr-104``, ``retry-corr-110``,
``retry-top-96``) and, at 120 lags, top mutant 110's induction with its caught mutant
(``induct-top-110``, and ``caught-stale-107`` different as it must be at both builds). The inductions named every gate's latch: 126
invariants at 120 lags and 262 at 128 for ``retry-corr-104``, against 21 and 22 in release
1.2, the differences being the gates (120 in place of 15, and 256 in place of 16). At 120 lags release 1.0's top views failed the arc comparison, as they must.

Flat timing across both levels, worst slack of every path in ns, setup / hold:

============  ==================  ==================  ==================  ==================
mode, corner  120 lags,           120 lags,           128 lags,           128 lags,
              sign-off's          hand-off's          sign-off's          hand-off's
              parasitics          parasitics          parasitics          parasitics
============  ==================  ==================  ==================  ==================
func, slow    +0.5784 / +0.1867   +0.3032 / +0.2471   +0.5783 / +0.1499   +0.3238 / +0.2203
func, fast    +2.6906 / +0.0680   +2.6608 / +0.0923   +2.9570 / +0.0658   +2.9323 / +0.0761
shift, slow   +1.0657 / +0.1867   +0.6572 / +0.2472   +0.7815 / +0.1499   +0.4672 / +0.2202
shift, fast   +4.8693 / +0.0681   +4.7924 / +0.0924   +4.6348 / +0.0659   +4.5832 / +0.0761
============  ==================  ==================  ==================  ==================

The flow's own extraction with the fill (``make fill-timing``) gave +0.6758 ns at 120 lags and
+0.4939 ns at 128 flat in ``func`` at the slow corner. The derivative top's setup ECO found
nothing to size (+0.3238 ns before and after it).

The counter gates' enable pins, timed in the flow's final database in ``func`` with its
extraction, have at least +3.78 ns of setup at the slow corner and +0.31 ns of hold at the fast
corner at both builds; sign-off's slack check covers them among its gating checks.

Release runs at 387ea09
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/CONFIG.toml --release -j 3 --out build/signoff-release/CONFIG`` ran in the
same clone at all four configurations side by side, from while the two builds' inductions and
trials ran, with the lock beside the clone. Each ended in SIGNOFF PASS with the release bars,
the lock judged and ``signoff/pending`` empty: S57 ``dtl_corr`` (30 checks, +0.941991 /
+0.068034 ns, 35 minutes), S58 ``bislig_dtl`` (31, +0.52824 / +0.092242, 54 minutes), S59
``dtl_corr_l128`` (30, +0.966788 / +0.050596, 46 minutes), S60 ``bislig_dtl_l128`` (31,
+0.579083 / +0.084317, 63 minutes).

Margins
~~~~~~~

``python3 scripts/margins.py --old OLD --new NEW --lags N`` compared this run's build folder
with release 1.2's (the clone of 809578f): every figure must stay at or above release 1.2's or
+0.25 ns of setup, whichever is lower, and at or above +0.05 ns of hold. All 28 figures of each
build passed. Setup at the slow corner and hold at the fast corner, in ns:

==================  ========================  =====  ========  ========  ========  ========
level               parasitics                mode   1.2       floor     1.3       1.3
                                                     120 lags            120 lags  128 lags
==================  ========================  =====  ========  ========  ========  ========
partition           sign-off's                func   +0.9539   +0.2500   +0.9420   +0.9668
partition           sign-off's                shift  +17.5249  +0.2500   +17.4871  +17.3941
partition           filled, flow's            func   +0.8380   +0.2500   +0.8282   +0.8589
top                 sign-off's                func   +0.4093   +0.2500   +0.5282   +0.5791
top                 sign-off's                shift  +0.8686   +0.2500   +1.0944   +0.7822
top                 filled, flow's            func   +0.4084   +0.2500   +0.6758   +0.4939
flat                sign-off's                func   +0.4076   +0.2500   +0.5784   +0.5783
flat                sign-off's                shift  +0.8681   +0.2500   +1.0657   +0.7815
flat                filled, flow's            func   +0.4084   +0.2500   +0.6758   +0.4939
flat                filled, hand-off's        func   +0.2617   +0.2500   +0.3032   +0.3238
flat                filled, hand-off's        shift  +0.5235   +0.2500   +0.6572   +0.4672
every level, flat   hold, every parasitics    both   \-        +0.0500   +0.0680   +0.0506
==================  ========================  =====  ========  ========  ========  ========

Release 1.2's figures in the column are its 120-lag build's. At 128 lags they were lower where
the floor takes them: +0.2380 (top, sign-off's, ``func``), +0.2367 (flat, sign-off's, ``func``),
+0.0641 and +0.1064 (flat, hand-off's), each met by the 128-lag figure beside it. The lowest hold
of all is the 128-lag partition's own, +0.0506 ns in both modes, which release 1.2 had at
+0.0514 ns.

Second release run, at 06c7761
------------------------------

Commit 06c7761 gives every mutant induction 40 minutes in place of 20 and changes nothing else.
``make signoff SIGNOFF_FLAGS=--record`` ran again in a fresh clone of it with an empty build
folder, this time with the specification's lock beside the clone from the start, and with the
four release runs below as the only other load once the sign-offs had ended. It took 150
minutes and ended with exit 0. It rebuilt all four
layouts byte for byte (d900a9506266, d92880a5a7bb, dadd1e0dcfa5, bfff6fc0b0d8) and ended in
SIGNOFF PASS at every level with the lock judged: S61 ``dtl_corr`` (29 checks), S62
``bislig_dtl`` (30), S63 ``dtl_corr_l128`` (29), S64 ``bislig_dtl_l128`` (30), each with the
figures of S53 to S56. ``--record`` wrote the same figures as the first run.

Every check of the project passed at both builds, with the same figures as in the first run:
port budgets, the four-state check, the floorplan checks, the four contexts, both equivalence
proofs, the scan shift simulations, flat timing and fill timing, the current density check, the
power targets, the hand-off and its scan check, the flat timing with the hand-off's parasitics,
the trial of two copies, and all settled inductions. Top mutant 110's induction passed in 546 s
at 120 lags and 899 s at 128 (with 163 and 299 invariants). At 120 lags release 1.0's top views
failed the arc comparison, as they must, and ``make release-1.2`` gave release 1.2's four
checksums.

``signoff run signoff/CONFIG.toml --release -j 3 --out build/signoff-release/CONFIG`` then ran in
the same clone at all four configurations side by side, starting while the project's checks
ran. Each ended in SIGNOFF PASS with the release bars, the lock judged and ``signoff/pending``
empty: S65 ``dtl_corr`` (30 checks, 33 minutes), S66 ``bislig_dtl`` (31, 51 minutes), S67
``dtl_corr_l128`` (30, 42 minutes), S68 ``bislig_dtl_l128`` (31, 54 minutes), each with the
setup and hold of S57 to S60.
