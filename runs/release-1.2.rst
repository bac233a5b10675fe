Release 1.2 runs
================

First run, at 8e8d58d
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 8e8d58d with an empty
build folder, with the specification's lock beside the clone. It laid out the 120-lag build and
then the 128-lag build, one after the other on the router's eight threads, and then signed off
each build and ran its project checks beside the other's (seven sign-off jobs a build). It took
101 minutes and ended with exit 2: every sign-off passed, and one check of the project failed at
the derivative.

Layouts
~~~~~~~

====================  ==============  ===============================================
level                 ``final.gds``   compared with
====================  ==============  ===============================================
``dtl_corr``          a13eaf63943e    release 1.1's, equal
``bislig_dtl``        2611002ec68f    release 1.1's, equal
``dtl_corr_l128``     534e02d2f323    the working checkout's rebuild from fc9a738, equal
``bislig_dtl_l128``   d4be6585a0ff    the working checkout's rebuild from fc9a738, equal
====================  ==============  ===============================================

``make release-1.1``, inside the run, laid out c8e5ba2 again and got a13eaf63943e and
2611002ec68f.

Sign-off
~~~~~~~~

===  ===================  ===========  =========  =======  ========  ===  =======
run  level                setup, ns    hold, ns   IR drop  power,    DRC  verdict
                                                           mW
===  ===================  ===========  =========  =======  ========  ===  =======
S33  ``dtl_corr``         +0.953868    +0.054602  0.058%   35.8      0    PASS, 29 checks
S34  ``bislig_dtl``       +0.40925     +0.071097  0.134%   178.7     0    PASS, 30 checks
S35  ``dtl_corr_l128``    +1.005915    +0.051417  0.082%   37.5      0    PASS, 29 checks
S36  ``bislig_dtl_l128``  +0.232562    +0.088017  0.089%   185.5     0    PASS, 30 checks
===  ===================  ===========  =========  =======  ========  ===  =======

Setup is the worst of both modes at the slow corner, hold at the fast corner, power at the
typical corner. ``--record`` added the 21 figures of ``bislig_dtl_l128`` to
``runs/signoff.csv`` and changed no other row.

Checks of the project
~~~~~~~~~~~~~~~~~~~~~

Both builds passed the port budgets (18 of 18), the four-state reset check, the floorplan checks
of both levels, the pin assignment in four contexts (67 pins), the equivalence proof of both
routed netlists, the scan shift simulation at both levels, the hand-off with 23 files and no
arc of the six views more than 5 ps optimistic over the five drivers, the scan check (20
chains: 15,372 scan flops at 120 lags, 16,182 at 128), the trial of two copies (layout, timing,
and DRC with 769 markers, all of the two kinds that it lists without counting), the settled
inductions (``caught-induct-4``, ``retry-corr-104``, ``retry-corr-110``, ``retry-top-96``),
and the third attempt at top mutant 110 with its caught mutant (``induct-top-110`` PASS in
352 s at 120 lags and 287 s at 128, ``caught-stale-107`` different as it must be). At 120 lags,
release 1.0's top views failed the arc comparison, as they must, and ``make release-1.1``
gave release 1.1's checksums.

Flat timing across both levels, worst slack of every path in ns, setup / hold:

============  ==================  ==================  ==================  ==================
mode, corner  120 lags,           120 lags,           128 lags,           128 lags,
              sign-off's          hand-off's          sign-off's          hand-off's
              parasitics          parasitics          parasitics          parasitics
============  ==================  ==================  ==================  ==================
func, slow    +0.4076 / +0.1839   +0.2617 / +0.2822   +0.2317 / +0.2159   -0.0424 / +0.2764
func, fast    +2.9932 / +0.0547   +2.9496 / +0.0847   +2.9932 / +0.0804   +2.9596 / +0.0950
shift, slow   +0.8681 / +0.1839   +0.5235 / +0.2822   +0.2315 / +0.2158   -0.0426 / +0.2766
shift, fast   +4.7139 / +0.0548   +4.6681 / +0.0847   +4.6293 / +0.0805   +4.5775 / +0.0950
============  ==================  ==================  ==================  ==================

The flow's own extraction with the fill (``make LAGS=128 fill-timing``) gave +0.2163 ns flat
in ``func`` at the slow corner.

The miss
~~~~~~~~

``make LAGS=128 handoff-timing`` failed: timed flat with the hand-off's parasitics, which are
extracted from the filled databases, the derivative's top misses setup at the slow corner by
0.0424 ns in ``func`` and 0.0426 ns in ``shift``. Sign-off's extraction, which leaves out the
fill, gives the same layout +0.232562 ns (S36), and the released build's top has +0.2617 ns
with the hand-off's parasitics.

The worst path, the one that ``summary.txt`` names in
``build/handoff_l128/work/timing/flat/func/slow_1p08V_125C``, is an APB crossing: from the
APB's address register ``u_apb.address[7]`` (``pclk``) through the decode of the gain write
and the selected gain into the loop filter's product ``u_loops.product_i[30]`` (``clk``),
under the crossing's 7.52 ns ``set_max_delay`` without clock latency. It arrives at 7.2220 ns
against 7.1796 ns required (setup time 0.3404 ns), through 35 cells of the top, among them
``sg13g2_inv_1`` cells driving seven and eight loads. Earlier text of this record named the
reset's recovery from ``u_main_reset.stage[1]`` into ``u_corr3/u_sweep.capture_address[1]``
instead; that path heads ``setup.rpt``, which lists the asynchronous group first, and it
has +1.5088 ns.

The repair is the derivative top's scripted ECO stage, in ``runs/derivative-l128.rst``
(section "Setup ECO of the top") and the second run below.

Release runs at 8e8d58d
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/CONFIG.toml --release -j 3 --out build/signoff-release/CONFIG`` then ran
in the same clone at all four configurations side by side: SIGNOFF PASS at each, with the
release bars and ``signoff/pending`` empty. S37 ``dtl_corr`` (30 checks, +0.953868 /
+0.054602 ns), S38 ``bislig_dtl`` (31, +0.40925 / +0.071097), S39 ``dtl_corr_l128`` (30,
+1.005915 / +0.051417), S40 ``bislig_dtl_l128`` (31, +0.232562 / +0.088017).

Second run, at 809578f
----------------------

Commit 809578f adds the derivative top's setup ECO (record *Derivative at 128 lags*, section
"Setup ECO of the top"). ``make signoff SIGNOFF_FLAGS=--record`` ran again in a fresh clone of
it with an empty build folder and the specification's lock beside the clone, as the first run
did. It took 120 minutes and ended with exit 0: every sign-off and every check of the project
passed at both builds.

Layouts
~~~~~~~

====================  ==============  ===============================================
level                 ``final.gds``   compared with
====================  ==============  ===============================================
``dtl_corr``          a13eaf63943e    release 1.1's, equal
``bislig_dtl``        2611002ec68f    release 1.1's, equal
``dtl_corr_l128``     534e02d2f323    the first run's, equal
``bislig_dtl_l128``   486158919289    the working checkout's rebuild at 809578f, equal
====================  ==============  ===============================================

The derivative's top differs from the first run's (d4be6585a0ff) by the two resized cells and
their four nets; its ECO log in the clone gives the same rounds and figures as the working
checkout's. ``make release-1.1`` laid out c8e5ba2 again and gave both of its GDS files.

Sign-off
~~~~~~~~

===  ===================  ===========  =========  =======  ========  ===  =======
run  level                setup, ns    hold, ns   IR drop  power,    DRC  verdict
                                                           mW
===  ===================  ===========  =========  =======  ========  ===  =======
S41  ``dtl_corr``         +0.953868    +0.054602  0.058%   35.8      0    PASS, 29 checks
S42  ``bislig_dtl``       +0.40925     +0.071097  0.134%   178.7     0    PASS, 30 checks
S43  ``dtl_corr_l128``    +1.005915    +0.051417  0.082%   37.5      0    PASS, 29 checks
S44  ``bislig_dtl_l128``  +0.238002    +0.088128  0.089%   185.5     0    PASS, 30 checks
===  ===================  ===========  =========  =======  ========  ===  =======

From ``build/signoff-l120.log`` and ``build/signoff-l128.log`` of the clone::

   SIGNOFF PASS dtl_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bislig_dtl: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtl_corr_l128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bislig_dtl_l128: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` changed three figures of ``bislig_dtl_l128`` in ``runs/signoff.csv`` (cell area
360,033 to 360,040 um2, setup +0.232562 to +0.238002 ns, hold +0.088017 to +0.088128 ns) and no
other row.

Checks of the project
~~~~~~~~~~~~~~~~~~~~~

Both builds passed the port budgets (18 of 18), the four-state reset check, the floorplan checks
of both levels, the pin assignment in four contexts (67 pins), the equivalence proof of both
routed netlists, the scan shift simulation at both levels, the hand-off with 23 files and no arc
of the six views more than 5 ps optimistic (7,336 arcs at the partition, 25,116 at the top, at
each corner), the scan check (20 chains as described), the flat timing with the hand-off's
parasitics and their comparison with sign-off's (``handoff-timing: passed`` at both builds), the
trial of two copies (layout, timing, and DRC with 769 markers, all of the two kinds that it lists
without counting), the settled inductions (``caught-induct-4``, ``retry-corr-104``,
``retry-corr-110``, ``retry-top-96``) and top mutant 110's induction with its caught mutant
(``induct-top-110`` PASS in 391 s at 120 lags and 314 s at 128, ``caught-stale-107``
different as it must be). At 120 lags, release 1.0's top views failed the arc comparison, as they
must, and ``make release-1.1`` gave release 1.1's checksums.

Flat timing across both levels, worst slack of every path in ns, setup / hold:

============  ==================  ==================  ==================  ==================
mode, corner  120 lags,           120 lags,           128 lags,           128 lags,
              sign-off's          hand-off's          sign-off's          hand-off's
              parasitics          parasitics          parasitics          parasitics
============  ==================  ==================  ==================  ==================
func, slow    +0.4076 / +0.1839   +0.2617 / +0.2822   +0.2367 / +0.2159   +0.0641 / +0.2764
func, fast    +2.9932 / +0.0547   +2.9496 / +0.0847   +2.9932 / +0.0804   +2.9596 / +0.0950
shift, slow   +0.8681 / +0.1839   +0.5235 / +0.2822   +0.3707 / +0.2158   +0.1064 / +0.2766
shift, fast   +4.7139 / +0.0548   +4.6681 / +0.0847   +4.6818 / +0.0805   +4.6315 / +0.0950
============  ==================  ==================  ==================  ==================

The released build's figures equal the first run's. The flow's own
extraction with the fill (``make fill-timing``) gave +0.4084 ns at 120 lags and +0.2768 ns at
128 flat in ``func`` at the slow corner.

Release runs at 809578f
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/CONFIG.toml --release -j 3 --out build/signoff-release/CONFIG`` then ran
in the same clone at all four configurations side by side, starting six minutes before the
``make signoff`` ended with the DRC of its trial wrapper, which writes only to its own folder.
Each ended in SIGNOFF PASS with the release bars and ``signoff/pending`` empty: S45
``dtl_corr`` (30 checks, +0.953868 / +0.054602 ns), S46 ``bislig_dtl`` (31, +0.40925 /
+0.071097), S47 ``dtl_corr_l128`` (30, +1.005915 / +0.051417), S48 ``bislig_dtl_l128`` (31,
+0.238002 / +0.088128)::

   SIGNOFF PASS dtl_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bislig_dtl: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dtl_corr_l128: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bislig_dtl_l128: 31 passed; not applicable: frozen, rebuilt, faults

Pictures
~~~~~~~~

``make LAGS=128 doc-images`` in the same clone drew ``doc/images/dtl_corr_l128.png`` and
``doc/images/bislig_dtl_l128.png`` from these layouts.

Continuous integration
----------------------

``.ci/run`` was not run on 8e8d58d. It passed, with an empty ``HOME`` in a fresh clone, at
93bdd2a (13 minutes 49 seconds) and at a293fbd (16 minutes 47 seconds), whose sources and flow
are 809578f's, and at 4721a31 (13 minutes 0 seconds), the commit that records the second
release run; the only later change is the mended table of ``runs/antenna-strict.rst``.
