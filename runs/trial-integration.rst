Trial integration of two copies
===============================

Sources: the hand-off views of main at commit 2db232b, copied from ``build/handoff`` of the
main checkout to ``build/handoff-views`` before the run. Their ``MANIFEST`` reads "commit
dcfae7e with uncommitted changes", because the Liberty views and the standalone constraints
were written at 02:27, five minutes before 2db232b was committed. Scripts: commits 465dfd7 and
ccb0e55 of branch ``wrapper``.

The trial lays out a wrapper ``bislig_pair`` with two copies of ``bislig_dtl``, merges the
hand-off GDS into it, runs the kit's main DRC rules on the whole die and times every port at
the slow and fast corners in both modes. It reads the abstract, the Liberty views, the
standalone constraints, the GDS, the netlists and the SPEF files of the hand-off and nothing
else of the project's build. *Trial integration* in ``doc/integration.rst`` describes the
wrapper and the pass rule.

The steps ran as the targets of ``make trial-wrapper``, with
``TRIAL_VIEWS=$PWD/build/handoff-views`` and ``PNR_THREADS=4``: first the layout, the GDS and
the timing, then the DRC alone (``build/trial-wrapper/drc.pass``, four threads). The target
names no layout stage of the block, and none was rebuilt.

Layout and GDS
--------------

The layout session places both copies, the 468 ports, the ring and straps, and routes the 468
nets (``build/trial-wrapper/layout.log``)::

   trial-wrapper: TopMetal2 straps from 29.34 um above each block, 7.92 um above the core
   trial-wrapper: joined 26 VDD straps of u_pol0
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO DRT-0199]   Number of violations = 0.
   trial-wrapper: 468 signal nets, 55796 um of wire
   trial-wrapper: wire pol1_w_ref_i[5]: 416.5 um

The GDS step merged the hand-off GDS into both copies and checked the abstract's pins
against it::

   trial-wrapper: all 286 pin shapes of the abstract are drawn in the hand-off GDS
   trial-wrapper: wrote build/trial-wrapper/bislig_pair.gds: 8087.46 x 1755.48 um, 2 copies of bislig_dtl, 363 cells

The antenna check of the wrapper's nets found no violation. It warns that 12 input pins
(``paddr[1:0]``, ``penable`` and ``pprot[2:0]`` of each copy) carry no antenna gate or
diffusion area. These inputs have no timing arc either, which agrees with the RTL not
reading them.

DRC
---

The merged GDS is 8,087.46 x 1,755.48 um. Before the whole die was run, a window of 1,080 um
across the channel (x from 3,504 to 4,584 um, 13.4% of the die, with the cells cut at its edges
as new cells) was run with the same options. It took 920 s on four threads, its longest deck
being ``angle`` (526 s). Its 1,889 markers on 18 rules were not judged, because the window cuts
shapes at its edges. Since the two copies and the four partitions of each are repeated cells,
the whole die was expected to take under an hour, and it was run::

   trial-wrapper: DRC of the merged GDS on 4 cores (log in build/trial-wrapper/drc.log)
   trial-wrapper: DRC ended with status 1 after 2701 s
   trial-wrapper: DRC: 38 decks, 598 rules, 769 markers
   trial-wrapper: DRC: AFil.g: 1 markers
   trial-wrapper: DRC: metal1_pin_Offgrid: 768 markers
   trial-wrapper: FAIL: DRC found markers on 2 rules

The load before the start was 3.7. The decks took 1.8 to 7.7 times as long as on the window
(``metal1`` 364.2 s against 205.9 s, ``gatpolyfiller`` 873.2 s against 114.3 s), and the
density deck, which runs on one thread, took 1,780 s.

==================  =======  ==================================================================
rule                markers  where
==================  =======  ==================================================================
AFil.g              1        the whole die: global Activ density 34.32%, minimum 35%
metal1_pin_Offgrid  768      ``RM_IHPSG13_1P_256x48_c2_bm_bist``, the coefficient SRAM
every other rule    0
==================  =======  ==================================================================

AFil.g is the wrapper's. The blocks cover 88.2% of the die, and the die's 4,872,684 um2 of
Activ all lie in them, 38.9% of their own area. The rest of the die (1,678,558 um2 of ring,
channel and margins) has no fill, which brings the die to 34.32%. It needs at least 96,400 um2
of Activ fill, 5.7% of that area. Metal1 and Metal2 pass with little room (36.28% and 35.64%
against 35%). The trial draws no fill, so this marker stays.

The off-grid markers lie in the kit's own macro. Its GDS, in the kit (``libs.ref/sg13g2_sram``)
and in the platform's copy alike, holds 192 Metal1 pin polygons with a vertex off the 5 nm
grid, the first at (325.271, 33.6) um, and the hand-off GDS holds the same 192. The view
generators are not at fault. No other cell gave a marker.

Timing
------

Pass rule
~~~~~~~~~

Every port is timed three times under the same standalone constraints: the flat block from
the hand-off netlists and each corner's SPEF, the views in the wrapper without its wires, and
the wrapper with its wires. The first attempt compared the wrapper with the flat block alone,
which mixes two effects. The wrapper's wires add load and delay, so a loss at a port is
expected and says nothing about the view. The view without wires sees exactly the driving
cell and load of the budget, as the flat block does, so any slack that it reports above the
block's is optimism that an integrator cannot see. The target therefore fails

* when a view's setup or hold slack at the budget's own load exceeds the flat block's by more
  than 5 ps (``ARCS_LIMIT_PS``, the limit of the arc comparison), at either corner and in
  either mode, since both sides read the same budgets;
* when the wrapper's setup slack at the slow corner or its hold slack at the fast corner is
  negative at any port, the pairs for which the budgets are exact.

In ``shift`` the rows of ``rst_n`` and ``presetn`` are printed apart, with the slack of the
block, the view and the wrapper, and are not judged. Every other port is compared in both
modes: 224 setup and 222 hold slacks a copy. The untimed rest are the six inputs without
arcs, ``scan_en`` and ``test_mode`` (held by case analysis) and the resets' hold.

Result
~~~~~~

The views fail the new rule at inputs with a large pin capacitance, in all four runs::

   trial-wrapper: func fast: view optimistic at pol0_w_fb_i[0] hold: +40.7 ps (block +0.4118 ns, view +0.4525 ns)
   trial-wrapper: func fast: view optimistic at pol0_w_fb_q[2] hold: +31.9 ps (block +0.5782 ns, view +0.6101 ns)
   trial-wrapper: FAIL: func fast: 46 port slacks of the views more than 5 ps above the flat block's, 0 negative hold slacks of the wrapper
   trial-wrapper: FAIL: func slow: 56 port slacks of the views more than 5 ps above the flat block's, 0 negative setup slacks of the wrapper

At the fast corner 19 ``w_*`` inputs and ``scan_in[3:0]`` exceed the limit (+40.7 ps at
most), and at the slow corner 24 ``w_*`` inputs and ``scan_in[3:0]`` (+93.0 ps at most).
``shift`` gives the same rows. The cause is the driving cell of the budget
(``sg13g2_buf_4``). In the view it drives the pin capacitance as one lumped load, and in the
flat block the RC tree of the net, which shields part of it. Both see 0.2885 pF at
``w_fb_i[0]``, but the fast corner's hold paths give the driver 111.1 ps against 49.9 ps::

   view:        0.2885    0.1577    0.1111    1.4209 v pol0_w_fb_i[0] (in)
                                    0.9033    0.9683   library hold time
                                              0.4525   slack (MET)
   flat block:  0.2885    0.1445    0.0499    1.3596 v w_fb_i[0] (in)
                                              0.4118   slack (MET)

The same late arrival makes setup at these ports pessimistic (89.9 ps at the fast corner,
182.1 ps at the slow one). The arc comparison of the hand-off drives each pin with an ideal
slew and no driving cell, so it does not see this. The fault lies in the Liberty views and is
left to their generator. The wrapper itself meets every judged slack, and the flat block's
hold slack at these ports stays positive at the fast corner (+0.4118 ns at ``w_fb_i[0]``).

The ranges of the other groups, the least slacks and the resets in ``func`` are in the
integration notes. The resets in ``shift`` read::

   trial-wrapper: shift slow: pol0_presetn setup is outside the views: block +6.2070 ns, view +6.8060 ns, wrapper +6.7966 ns
   trial-wrapper: shift slow: pol0_rst_n setup is outside the views: block +0.5235 ns, view +5.8567 ns, wrapper +5.8473 ns
   trial-wrapper: shift fast: pol0_rst_n setup is outside the views: block +4.6681 ns, view +6.7810 ns, wrapper +6.7767 ns

The views are written with ``test_mode`` low and have no path through the reset bypass, so
shift-mode timing of the resets from the views is not valid. The view overstates ``rst_n``
by 5.33 ns at the slow corner and ``presetn`` by 0.60 ns. The integrator uses the bound of
``bislig_dtl_shift.sdc`` from both reset ports (``set_max_delay 7.52
-ignore_clock_latency``), which sign-off meets inside the block, and which the flat block
meets here with +0.5235 ns at the slow corner.

Release 1.1
-----------

Commit c8e5ba2 corrected the views for the hold fault above: the arc comparison and the
generator's sweep now drive every data input from ``sg13g2_buf_4`` as well, and the hold arcs
at the long-wire inputs are lengthened by up to 46.2 ps at the fast corner and 100.3 ps at the
slow one (record *Timing views without optimism*). The same commit made the DRC step list
markers inside the kit's macros and on AFil.g without counting them, for the reasons given
above, and fail on any other marker or on a run status that disagrees with the report.

The release run's ``make signoff`` ran ``make trial-wrapper`` on its own hand-off, in a fresh
clone of c8e5ba2 (record *Release 1.1*). Every timing comparison passed::

   trial-wrapper: func slow: no view above the flat block by more than 5 ps, every setup slack of the wrapper positive
   trial-wrapper: func fast: no view above the flat block by more than 5 ps, every hold slack of the wrapper positive
   trial-wrapper: shift slow: no view above the flat block by more than 5 ps, every setup slack of the wrapper positive
   trial-wrapper: shift fast: no view above the flat block by more than 5 ps, every hold slack of the wrapper positive

The ``w_*`` inputs now read 2.9 ps less hold slack through the view than in the block at the
slow corner and 1.2 ps less at the fast one. The least slacks of the wrapper are +1.0972 ns of
setup at the slow corner (``pol1_w_fb_q[2]``, as before) and +0.1567 ns of hold at the fast one
(``pol0_pwdata[10]``, +0.1574 ns before). The resets in ``shift`` read as before. The DRC of the merged GDS
gave::

   trial-wrapper: DRC ended with status 1 after 2771 s
   trial-wrapper: DRC: 38 decks, 598 rules, 769 markers
   trial-wrapper: DRC: AFil.g: 1 markers, not counted (rule not judged)
   trial-wrapper: DRC: metal1_pin_Offgrid: 768 markers, not counted (inside RM_IHPSG13_1P_256x48_c2_bm_bist)
   trial-wrapper: PASS, layout, timing and DRC of two copies from the hand-off views

These are the markers of the run on 2db232b, now listed instead of counted. The trial took
2,771 s of DRC on four threads while other checks of the same ``make signoff`` ran beside it.

Floorplan from the abstract
---------------------------

Before commit 94db885 the wrapper's origins, die and core were literals for a block of
3,924 x 1,595.16 um. The derivative at 128 lags per partition is expected at about
4,000 x 1,620 um, and with those literals its copies would stand 3.86 um apart and the second
copy would run over the ring. The layout script now reads the width W and height H from the
SIZE of the abstract that it loads anyway, and sizes the wrapper from them with the margin and
gap of ``flow/wrapper/settings.tcl`` (80 um each, rounded to the nearest track):

=================  ===========================================================================
item               rule
=================  ===========================================================================
``u_pol0`` origin  (x0, y0), with 80 um rounded to the nearest Metal4 track (0.42 um) in x and
                   Metal3 track (0.48 um) in y, which gives (79.80, 80.16) um
``u_pol1`` origin  (x1, y0), with x0 + W + 80 um rounded to the nearest Metal4 track
die                (x1 + W + x0) x (H + 2 y0)
core               the die less 40 um on every side
=================  ===========================================================================

The sums are kept in database units, so every origin lies exactly on a track and the gap stays
within 0.21 um of 80 um. The ring (two 10 um rings 5 um apart, 5 um outside the core, whose edges snap inward to the
rows) then lies within 39 um of the die's edge, and every block clears it by more than 42 um. The channel
holds the 25 um TopMetal1 pair. The offset of the TopMetal2 straps was already taken from the
abstract's lowest strap pin, and the unused ``top2_offset`` was dropped. Commit e8deb6b also
makes the layout step fail when the router leaves a violation, because the old script passed
with 52 of them on the larger block (below).

Released size
~~~~~~~~~~~~~

You can run the trial on a copy of a hand-off with ``make trial-wrapper TRIAL_VIEWS=$PWD/build/handoff``.
The copy was taken from ``build/handoff`` of the main checkout and checked against its
``MANIFEST``, which reads "commit 62b761b with uncommitted changes". The absolute path keeps
make from rebuilding the hand-off from layouts that the build folder does not hold. The
scripts were those of commit 94db885. The layout step gave::

   trial-wrapper: bislig_dtl is 3924.000 x 1595.160 um
   trial-wrapper: die 0 0 8087.460 1755.480, core 40.000 40.000 8047.460 1715.480, gap 79.860 um
   trial-wrapper: placed u_pol0 at 79.800 80.160
   trial-wrapper: placed u_pol1 at 4083.660 80.160
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO DRT-0199]   Number of violations = 0.

These are the literals of the old settings, and the routed DEF is the same, byte for byte, as
the one that the old scripts wrote in the main checkout from the same hand-off. The layout of
e8deb6b writes it unchanged as well. All four timing comparisons passed with the least slacks of
*Release 1.1* (+1.0972 ns of setup at the slow corner at ``pol1_w_fb_q[2]``, +0.1567 ns of hold
at the fast one at ``pol0_pwdata[10]``), and the DRC of the merged GDS gave the record's
markers::

   trial-wrapper: DRC ended with status 1 after 3094 s
   trial-wrapper: DRC: 38 decks, 598 rules, 769 markers
   trial-wrapper: DRC: AFil.g: 1 markers, not counted (rule not judged)
   trial-wrapper: DRC: metal1_pin_Offgrid: 768 markers, not counted (inside RM_IHPSG13_1P_256x48_c2_bm_bist)
   trial-wrapper: PASS, layout, timing and DRC of two copies from the hand-off views

The DRC took 52 minutes on four threads with a machine load of up to 39 from other work. Its
longest decks were ``density`` (2,153 s, one thread) and ``angle`` (1,051 s).

A block of 4,000 x 1,620 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No abstract of the derivative exists yet. A test copy of the released ``bislig_dtl.lef`` was
made outside the repository with its SIZE line changed from ``3924 BY 1595.16`` to
``4000 BY 1620`` and nothing else, so the pins and obstructions keep their released places.
Only the wrapper's layout was run on it, with ``TRIAL_VIEWS`` naming the copy's folder and a
``TRIAL`` folder of its own. The old scripts of 420f429 were run on the same copy for comparison.

=======================  =======================  =======================  =======================
figure                   released, derived        4,000 um, literals       4,000 um, derived
=======================  =======================  =======================  =======================
die (um)                 8,087.46 x 1,755.48      8,087.46 x 1,755.48      8,239.48 x 1,780.32
``u_pol1`` origin (um)   (4,083.66, 80.16)        (4,083.66, 80.16)        (4,159.68, 80.16)
gap (um)                 79.86                    3.86                     79.88
least clearance, block   42.02                    none, ``u_pol1``         43.58
to ring (um)                                      covers the east ring
TopMetal1 pair           both in the channel      VDD over ``u_pol0``,     both in the channel
                                                  VSS missing
straps joined            26 + 26 a copy           26 + 26 a copy           26 + 26 a copy
router violations        0                        52, Outside Die          0
=======================  =======================  =======================  =======================

With the literals, each strap drawn 5 um past ``u_pol1`` ends at 8,088.66 um, beyond the die's
edge at 8,087.46 um::

   violation type: Outside Die
   	srcs: net:VSS
   	bbox = (8087.4600, 109.5000) - (8088.6600, 113.5000) on Layer TopMetal2
   [WARNING DRT-9910] 52 violations are left after 2 rounds; this layout does not close.

The derived floorplan places both copies, joins every strap and routes clean::

   trial-wrapper: bislig_dtl is 4000.000 x 1620.000 um
   trial-wrapper: die 0 0 8239.480 1780.320, core 40.000 40.000 8199.480 1740.320, gap 79.880 um
   trial-wrapper: placed u_pol1 at 4159.680 80.160
   trial-wrapper: joined 26 VSS straps of u_pol1
   trial-wrapper: routed without violations

The routes of this test say little. The copy's east pins sit 76 um and its north pins 24.84 um
inside the grown outline, where the copy has no obstruction, and 293 of the 468 nets run
through these strips. The global router's tightest area lies there too (near (3,994.2,
1,638.0) um). A real abstract obstructs its whole outline and has its pins on its edges.

Findings of release 1.0's views
-------------------------------

The first attempt ran on the views of release 1.0 (commit 72b1829) and found three faults.
Two are gone on the views of 2db232b, and this run shows it.

Reference pins in the standalone constraints
   Every port budget of the release's ``bislig_dtl_func.sdc`` and ``bislig_dtl_shift.sdc``
   named a register of the top as its reference pin (460 commands in each file), which a
   Liberty view does not have, and 130 driving cells named the slow library. Commit 7279c57
   moved the budgets off the reference registers. The files of 2db232b hold no reference pin
   and no library name, carry ``test_mode``'s case analysis (0 in ``func``, 1 in ``shift``),
   and the wrapper reads 713 commands of each for each copy. Gone.

Reset bounds in ``func``
   The release's views counted the clock's insertion on the ``set_max_delay
   -ignore_clock_latency`` bounds of the resets, and the wrapper read them 243 ps better
   than the flat block at the slow corner. The views of 2db232b give the resets 236 to 240 ps
   less slack than the block at the slow corner and 139 to 140 ps less at the fast one. Their
   commit lengthens every constraint arc by the largest optimism that a slew sweep finds. How
   much of the change comes from that and how much from the new layouts was not traced. Gone,
   and now on the safe side.

Resets in ``shift``
   Still there, as above. The release's view overstated ``rst_n`` by 5.54 ns at the slow
   corner.

=========================================  ======================  ========================
figure                                     release 1.0 views       views of 2db232b
=========================================  ======================  ========================
budgets with a reference pin               460 a file              0
wrapper reads the standalone files         no                      yes, 713 commands a copy
DRC of the merged GDS                      not run                 AFil.g 1, metal1_pin_Offgrid 768
view less block, every port                not measured            -239.9 to +93.0 ps
view above block by over 5 ps              not measured            46 (fast), 56 (slow)
``w_*`` setup, slow, wrapper less block    -150.8 to -1.4 ps       -255.8 to -1.7 ps
``w_*`` hold, fast, wrapper less block     -0.3 to +70.2 ps        -1.3 to +66.1 ps
``func`` resets, slow, wrapper less block  +243.2 to +243.8 ps     -249.4 to -245.6 ps
``rst_n`` in ``shift``, slow               +0.2185 ns block,       +0.5235 ns block,
                                           +5.7576 ns wrapper      +5.8473 ns wrapper
least wrapper setup slack, slow            +1.4722 ns              +1.0972 ns
                                           (``pol1_w_fb_q[2]``)    (``pol1_w_fb_q[2]``)
least wrapper hold slack, fast             +0.1191 ns              +0.1574 ns
                                           (``pol0_w_ref_valid``)  (``pol0_pwdata[10]``)
=========================================  ======================  ========================

The layouts behind the two sets of views differ, so the slacks differ in part for that
reason. The standalone readback of 2db232b gives +0.2617 ns setup and +0.0894 ns hold in
``func`` where the release gave +0.4084 ns and +0.1020 ns.

Runs and times
--------------

``make trial-wrapper TRIAL_VIEWS=$PWD/build/handoff-views`` on four threads, from an empty
folder (``TRIAL=build/trial-times`` for all but the DRC):

=====================================  =======================
step                                   wall time
=====================================  =======================
wrapper netlist and layout             1.2 s
GDS merge and pin check                3.2 s
flat block timing, each                3.2 to 3.5 s
views and wrapper timing, each         0.5 s
comparison, each                       below 0.1 s
all of the above                       20.3 s
DRC of the window                      920 s
DRC of the whole die                   2,701 s (45 minutes)
=====================================  =======================

The comparison tables of the folder were the same, byte for byte, as those of
``build/trial-wrapper``, and so was the routed DEF.

Unchecked
---------

LVS of the wrapper, antenna rules at chip level and the kit's extra DRC rules were not run. The
wrapper draws no fill, so AFil.g fails on the whole die. Its wires are extracted with the
typical rules at both corners, because the scaled corner rules are not part of the hand-off.
On the views of 2db232b, ``make trial-wrapper`` failed on the Liberty fault above and on the
two DRC rules. From c8e5ba2 on, the views are corrected and the two rules are listed without
being counted, as described in *Release 1.1*.

The derived floorplan was checked at the released size with the whole trial, and at
4,000 x 1,620 um with the layout step alone on a grown copy of the released abstract. No GDS,
DRC or timing was run at the larger size, and its routes do not stand for the derivative's. The
wrapper expects the derivative's macro to be named ``bislig_dtl``, and its netlist step stops
otherwise. It also expects the block's TopMetal2 straps every 60 um, as in the release, and
``top2_pitch`` must follow any change.
