Release 1.4 runs
================

Release 1.4 puts islands of spare cells into the base layers of all four levels and adds the
metal-only ECO stage (record *Spare cells*, record *Metal-only ECO trial*). The RTL, the
function, the ports, the targets and release 1.3's power targets are unchanged. The testbench,
its models and both builds' cases are those of the specification's lock, which sign-off's lock
check judged in every run below.

Whole run at 35ed797
--------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once more in a fresh clone of 35ed797, the release
with ``make eco-trial-sim`` in ``make signoff`` and only records after it, with an empty build
folder. It took 126 minutes and ended with exit 0. It built the four layouts byte for byte as
before, sign-off passed at all four levels with the same figures (S99 to S102), the ECO trial
passed (S103 to S105), ``--record`` left ``runs/signoff.csv`` unchanged, and every check of the
project passed at both builds, the simulation of the trial changes included::

   l120: eco-trial-sim: PASS, both trial changes pass their testbenches, which fail on rtl/
   l120: eco-trial: PASS, equivalence, base-layer XOR and sign-off's decks, antennas and timing at both levels
   release-1.3: all four GDS files equal release 1.3's

Both hand-offs list their files under commit 35ed797. ``--release`` was not run again at this
commit, since the layouts are those of S95 to S98.

Release run, at 017fef8
-----------------------

The first release run, at 1fdd8f9 (below), left the readback of the 120-lag hand-off's
functional constraints failing. Commit 47e6567 moves each output budget of the standalone
constraints by the clock arrival that the timer takes at its reference register when it
captures there, the early arrival at the slow corner on ``-max`` rows and the late one at the
fast corner on ``-min`` rows, where the first run's files moved them by the launching arrival.
The file then leaves out only the timer's reconvergence credit between the reference register
and the block's own register, which can make it stricter and never more generous. It states
the bound of that credit, the largest late-to-early spread of the clock at its reference
registers, in a comment line, and the readback now fails a file more generous than the
project's constraints by more than 0.1 ps or stricter by more than that bound. ``make
readback-test`` holds the comparison to eight written records, six of which must fail,
among them the first run's figures (75.7 ps more generous).

``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of 017fef8 with an empty
build folder and the specification's lock beside the clone. It took 132 minutes and ended
with exit 0. It rebuilt all four layouts byte for byte as the first run did (9ea2daff3e83,
8ea09109c70a, 147944813734, 2a0188b52535), and sign-off read the same figures at every level,
apart from the simulation's run time (S88 to S91). ``--record`` left ``runs/signoff.csv``
unchanged. Every check of the project passed at both builds: the port budgets
(18 of 18), the four-state reset check, the floorplan and island checks with the island
check's four spoiled placements, the pin assignment in four contexts (67 pins), the equivalence
proofs of the routed netlists, the scan shift simulation through every chain, the scan check of
the hand-off (20 chains as described), flat timing with sign-off's and the hand-off's
parasitics, the current density, the power targets (31.38, 156.62, 32.59 and 161.24 mW), the
fixtures of the base-layer XOR and of the readback, the stricter antenna deck at all four
levels (no marker, 4.9 to 19.2 minutes), the settled inductions and their caught mutants, the
trial of two copies at both builds, and at 120 lags the ECO trial, release 1.0's views failing
as they must and the rebuild of release 1.3::

   release-1.3: all four GDS files equal release 1.3's
   eco-trial: PASS, equivalence, base-layer XOR and sign-off's decks, antennas and timing at both levels
   trial-wrapper: PASS, layout, timing and DRC of two copies from the hand-off views

The readback of the standalone constraints, with the hand-off's slow and fast parasitics:

=====================  ======  ========================  ========================  ==========
build                  mode    setup, slow (ns):          hold, fast (ns):          credit
                               project's, standalone      project's, standalone     bound (ns)
=====================  ======  ========================  ========================  ==========
120 lags               func    +0.3487, +0.2878          +0.0696, +0.0696          0.3253,
                                                                                    0.1480
120 lags               shift   +0.9849, +0.9849          +0.0696, +0.0696          the same
128 lags               func    +0.6159, +0.6159          +0.1031, +0.1031          0.2892,
                                                                                    0.1311
128 lags               shift   +0.5592, +0.5592          +0.1031, +0.1031          the same
=====================  ======  ========================  ========================  ==========

::

   handoff: mode func setup: project +0.3487 ns, standalone +0.2878 ns, +60.9 ps pessimistic, credit left out at most 0.3253 ns
   handoff: mode func hold: project +0.0696 ns, standalone +0.0696 ns, equal, credit left out at most 0.1480 ns

Both hand-offs have their ``MANIFEST``, under commit 017fef8. The trial of two copies reads the
standalone constraints, so its least wrapper slacks at the outputs fell by the credit that the
files leave out, to +0.2470 ns of setup at the slow corner (``pol1_scan_out[12]``, +0.5723 ns in
the first run) and +0.0127 ns of hold at the fast corner (``pol1_e_fb_q[1]``, +0.1608 ns). Its
view-to-block and wrapper-to-block ranges are those of the first run to 0.1 ps. The ECO trial
ran inside this ``make signoff`` and wrote the first run's two ECO layouts byte for byte
(c76b6d36dda4 and 285032f65910), with the same slack through the changed nets (S92 to S94).

``signoff run signoff/CONFIG.toml --release -j 3 --out build/signoff-release/CONFIG`` ran in the
same clone at all four configurations side by side, once the four sign-offs of the ``make
signoff`` had ended and while its checks ran. Each ended in SIGNOFF PASS with the release bars,
the lock judged and ``signoff/pending`` empty, with the figures of S88 to S91:

===  ===================  ======  =======
run  level                checks  minutes
===  ===================  ======  =======
S95  ``dtl_corr``         30      30
S96  ``bislig_dtl``       31      46
S97  ``dtl_corr_l128``    30      35
S98  ``bislig_dtl_l128``  31      49
===  ===================  ======  =======

Commit 52ceb63 added ``make eco-trial-sim`` after this run started (record *Metal-only ECO
trial*, *Simulation of the changes*), so this ``make signoff`` did not run it. After the run the clone was brought to e1f9e5f, and
``make eco-trial-sim`` passed there on the same sources::

   eco-trial-sim: PASS, both trial changes pass their testbenches, which fail on rtl/

The margins against release 1.3 were not computed again, because the layouts and every figure
that ``scripts/margins.py`` reads are those of the first run (*Margins*, below).

Release run, at 1fdd8f9
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 1fdd8f9 with an empty
build folder and the specification's lock beside the clone. It laid out the 120-lag build and
then the 128-lag build on the router's eight threads, then signed off each build and ran its
checks beside the other's (seven sign-off jobs a build). It took 165 minutes and ended with
exit 2. Every sign-off passed with the lock judged, and every check of the project passed at
128 lags. At 120 lags two checks
failed, the ECO trial and the readback of the hand-off's functional constraints (below).

Layouts
~~~~~~~

====================  ==============  =========================================================
level                 ``final.gds``   compared with
====================  ==============  =========================================================
``dtl_corr``          9ea2daff3e83    layout run 27 of the working checkout, equal
``bislig_dtl``        8ea09109c70a    layout run 32 of the working checkout, equal
``dtl_corr_l128``     147944813734    layout run 31 of the working checkout, equal
``bislig_dtl_l128``   2a0188b52535    layout run 33 of the working checkout, equal
====================  ==============  =========================================================

``make release-1.3``, inside the run at 120 lags, laid out 06c7761 again at both builds and got
release 1.3's four checksums (d900a9506266, d92880a5a7bb, dadd1e0dcfa5, bfff6fc0b0d8)::

   release-1.3: all four GDS files equal release 1.3's

Sign-off
~~~~~~~~

===  ===================  ===========  =========  =======  ========  ===  ==========================
run  level                setup, ns    hold, ns   IR drop  power,    DRC  verdict
                                                           mW
===  ===================  ===========  =========  =======  ========  ===  ==========================
S77  ``dtl_corr``         +0.85299     +0.056036  0.063%   31.38     0    PASS, 29 checks
S78  ``bislig_dtl``       +0.7033      +0.092848  0.156%   156.62    0    PASS, 30 checks
S79  ``dtl_corr_l128``    +0.968249    +0.106649  0.045%   32.59     0    PASS, 29 checks
S80  ``bislig_dtl_l128``  +0.753372    +0.088989  0.096%   161.24    0    PASS, 30 checks
===  ===================  ===========  =========  =======  ========  ===  ==========================

Setup is the worst of both modes at the slow corner, hold at the fast corner, power at the
typical corner. ``--record`` rewrote the power, slack, area, cell, endpoint and wire figures of
all four levels in ``runs/signoff.csv``, and the top's synthesized cells (20,997 and 20,804,
against 21,112 and 20,791 in release 1.3), since the top is synthesized against the
partition's new views.

Checks of the project
~~~~~~~~~~~~~~~~~~~~~

Both builds passed the port budgets (18 of 18), the four-state reset check, the floorplan checks
of both levels with the spare islands on the routed layouts, the island check's four spoiled
placements (each failing as it must), the pin assignment in four contexts (67 pins), the
equivalence proof of both routed netlists against the RTL with the unused spares left out, the
scan shift simulation through every chain at both levels with the spare flops in them (3,267 of
3,267 scan flops of the released partition and 2,418 of 2,418 of its top in chains), the
current density check (worst ratio 0.127 of the LEF's figure at 120 lags and 0.136 at 128), the
power targets, the base-layer XOR's fixture, the stricter antenna deck at all four levels (31
categories and no marker each, 6.5 and 18.4 minutes at 120 lags, 7.5 and 17.9 at 128), the scan
check of the hand-off (20 chains as described, 15,486 and 16,509 scan flops, the 104 and 318
spare flops of each build among them), the flat timing with the hand-off's parasitics
(``handoff-timing: passed``), the settled inductions (``caught-induct-4`` still different,
``retry-corr-104``, ``retry-corr-110``, ``retry-top-96``), top mutant 110's induction with
its caught mutant (``caught-stale-107`` different as it must be), and the trial of two copies from the hand-off views (``trial-wrapper: PASS`` at both builds, the DRC of the merged die in 41 and 46 minutes on four threads, with AFil.g and the coefficient SRAM's 768 ``metal1_pin_Offgrid`` markers listed and not counted as before). At 120 lags
release 1.0's top views failed the arc comparison, as they must.

Two checks failed at 120 lags. The ECO trial stopped at both levels in its final step, where
the GDS merge ran before the final DEF was written under the ``make -j`` of the last group of
checks (record *Metal-only ECO trial*). Commit f8cf982 runs that step serially, and ``make -j 3
eco-trial`` at f8cf982 then passed in the same clone on the same layouts (S81 to S83).

The hand-off's functional constraints failed their readback. Read on the routed top with the
hand-off's slow parasitics, the project's constraints give a worst setup slack of +0.3487 ns,
on ``scan_out[12]`` from ``u_corr3/scan_out[0]`` through the kept port buffer
``output1163`` (``sg13g2_buf_1``, 0.743 ns), and the standalone file
``bislig_dtl_func.sdc`` gives +0.4244 ns, on the read address of delay SRAM 0::

   handoff: written:   mode func setup 0.3487 hold 0.0696
   handoff: read back: mode func setup 0.4244 hold 0.0696
   handoff: FAIL: build/handoff/bislig_dtl_func.sdc does not time the top as the project's constraints do

Timed to ``scan_out[12]`` alone, the two files differ by 0.2645 ns (+0.3487 against
+0.6131 ns). The project's constraint references the budget to the clock at
``g_link[0].u_link.rd_en``, and for a setup check the timer takes that register's early
arrival at the slow corner (3.0907 ns) with 0.0609 ns of reconvergence credit. The standalone
file moves every ``-max`` budget by the late arrival there (3.4161 ns), which is exact for an
input, where the reference clock launches, but too generous for an output, where it captures.
The same conversion was in the hand-offs of releases 1.1 to 1.3, whose readbacks passed only
because their worst paths lay inside the top. Commit 47e6567 moves output budgets by the early
arrival at the slow corner and the late one at the fast corner, which leaves them pessimistic
by the reconvergence credit, with a readback that accepts that (*Release run, at 017fef8*). The file was moved aside, as the target does with a file that fails, so
the 120-lag hand-off of this run has no ``MANIFEST``. At 128 lags the readback passed.

Flat timing across both levels, worst slack of every path in ns, setup / hold:

============  ==================  ==================  ==================  ==================
mode, corner  120 lags,           120 lags,           128 lags,           128 lags,
              sign-off's          hand-off's          sign-off's          hand-off's
              parasitics          parasitics          parasitics          parasitics
============  ==================  ==================  ==================  ==================
func, slow    +0.7032 / +0.1865   +0.3564 / +0.2155   +0.7530 / +0.2272   +0.6159 / +0.2495
func, fast    +2.8105 / +0.0712   +2.7746 / +0.0863   +2.8980 / +0.0890   +2.8906 / +0.0932
shift, slow   +1.1270 / +0.1865   +0.6758 / +0.2155   +1.0270 / +0.2272   +0.5593 / +0.2495
shift, fast   +4.8529 / +0.0712   +4.7659 / +0.0864   +4.9392 / +0.0890   +4.8941 / +0.0932
============  ==================  ==================  ==================  ==================

The flow's own extraction with the fill (``make fill-timing``) gave +0.7308 ns at 120 lags and
+0.7862 ns at 128 flat in ``func`` at the slow corner.

Power
~~~~~

=====================  ===========  ==============  ===========  ===========================
level                  release 1.3  target          release 1.4  spare cells' own power
=====================  ===========  ==============  ===========  ===========================
``dtl_corr``           31.02 mW     at most 32.1    31.38 mW     0.084 mW
``bislig_dtl``         154.53 mW    at most 160.7   156.62 mW    0.283 mW, and 0.336 mW in
                                                                 the partitions
``dtl_corr_l128``      31.92 mW     at most 33.7    32.59 mW     0.403 mW
``bislig_dtl_l128``    158.08 mW    at most 166.9   161.24 mW    0.270 mW, and 1.612 mW in
                                                                 the partitions
=====================  ===========  ==============  ===========  ===========================

The spare cells' own power is the sum of the ``spare_*`` instances in ``power/instances.tsv`` of
each run, almost all of it internal power of the spare flops, whose clock pins sit on the free
branch of ``clk``. The rest of each increase, 0.28 and 0.27 mW at the partitions, was not
broken down by cause. ``make power-breakdown`` wrote each level's table in ``build/power`` and
``build/power_l128``.

Margins
~~~~~~~

``python3 scripts/margins.py --old OLD --new NEW --lags N`` compared this run's build folder
with release 1.3's: every figure must stay at or above release 1.3's or +0.25 ns of setup,
whichever is lower, and at or above +0.05 ns of hold. Release 1.3's folder is a clone of
06c7761 in which ``make final views`` rebuilt its four GDS files byte for byte, and
``signoff run signoff/CONFIG.toml --only timing``, ``make flat-timing fill-timing`` and ``make
handoff-timing`` then ran at both builds, which is all that the script reads. All 28 figures of
each build passed::

   margins: 28 figures, 0 below their floor

Setup at the slow corner and hold at the fast corner, in ns:

==================  ========================  =====  ========  ========  ========  ========  ========
level               parasitics                mode   1.3       1.4       1.3       1.4       floor
                                                     120 lags  120 lags  128 lags  128 lags
==================  ========================  =====  ========  ========  ========  ========  ========
partition           sign-off's                func   +0.9420   +0.8530   +0.9668   +0.9682   +0.2500
partition           sign-off's                shift  +17.4871  +17.4557  +17.3941  +17.5133  +0.2500
partition           filled, flow's            func   +0.8282   +0.7308   +0.8589   +0.8987   +0.2500
top                 sign-off's                func   +0.5282   +0.7033   +0.5791   +0.7534   +0.2500
top                 sign-off's                shift  +1.0944   +1.2039   +0.7822   +1.0276   +0.2500
top                 filled, flow's            func   +0.6758   +0.8130   +0.4939   +0.7862   +0.2500
flat                sign-off's                func   +0.5784   +0.7032   +0.5783   +0.7530   +0.2500
flat                sign-off's                shift  +1.0657   +1.1270   +0.7815   +1.0270   +0.2500
flat                filled, flow's            func   +0.6758   +0.7308   +0.4939   +0.7862   +0.2500
flat                filled, hand-off's        func   +0.3032   +0.3564   +0.3238   +0.6159   +0.2500
flat                filled, hand-off's        shift  +0.6572   +0.6758   +0.4672   +0.5593   +0.2500
every level, flat   hold, every parasitics    both   +0.0680   +0.0560   +0.0506   +0.0890   +0.0500
==================  ========================  =====  ========  ========  ========  ========  ========

The lowest hold of all is now the released partition's own, +0.0560 ns in both modes (release
1.3: +0.0680 ns). The derivative partition's, +0.0506 ns in release 1.3, is +0.1066 ns with its
raised hold margin. Setup fell at the released partition, from +0.9420 to +0.8530 ns with
sign-off's parasitics, and rose at both tops.

Release runs
~~~~~~~~~~~~

``signoff run signoff/CONFIG.toml --release -j 3 --out build/signoff-release/CONFIG`` then ran in
the same clone at all four configurations side by side, starting once the four sign-offs of
the ``make signoff`` had ended and while its checks ran. Each ended in SIGNOFF PASS with the
release bars, the lock judged and ``signoff/pending`` empty, each with the setup, hold and power
of S77 to S80:

===  ===================  ======  =======
run  level                checks  minutes
===  ===================  ======  =======
S84  ``dtl_corr``         30      33
S85  ``bislig_dtl``       31      52
S86  ``dtl_corr_l128``    30      38
S87  ``bislig_dtl_l128``  31      57
===  ===================  ======  =======
