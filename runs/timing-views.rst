Timing views without optimism
=============================

Sources: commit 2db232b, and c8e5ba2 for the driving cell (see below), on the layouts of the partition's run 14 (``final.gds`` a13eaf63943e)
and the top after its scripted ECO (``final.gds`` 2611002ec68f), with the per-corner parasitics
of the record *Parasitics at each corner*. Release 1.0's views were rebuilt from commit 72b1829
by ``make arcs-release-1.0``, which laid out both levels again in a clone in three minutes and
gave the release's checksums (a13eaf63943e and a3154d1323ac).

Every view is now compared with its flat level arc by arc. ``flow/scripts/handoff_arcs.tcl``
times each data pin of the flat level, and of one copy of the view in a shell with the same
ports, for each clock, data edge and check, at input slews of 0.02 and 1.0 ns, clock slews of
0.02 and 1.0 ns and output loads of 0.01 and 0.1 pF. From c8e5ba2 on, the data inputs are also
driven by ``sg13g2_buf_4``, the driving cell of the standalone constraints. ``scripts/handoff.py arcs`` compares the two
tables and fails on an arc more than 5 ps optimistic, on an arc timed on one side only and on a
row that it cannot read. Its small case (``make arcs-test``, in CI) passes on a one-register
block's own view and fails on three spoiled ones.

Release 1.0
-----------

The top's views of release 1.0 fail at every corner (``build/release-1.0/arcs.log``)::

   handoff: FAIL: bislig_dtl at slow: 234 arcs more than 5 ps optimistic
   handoff: FAIL: bislig_dtl at typ: 236 arcs more than 5 ps optimistic
   handoff: FAIL: bislig_dtl at fast: 224 arcs more than 5 ps optimistic
   arcs-release-1.0: the top's views of release 1.0 fail at every corner, as they must

========  ==========================  ===============================  ============
corner    setup, worst (ps)           recovery, worst (ps)             over 5 ps
========  ==========================  ===============================  ============
slow      +490.8, ``scan_en`` pclk    +2893.9, ``rst_n`` clk           234
typ       +346.2, ``scan_en`` pclk    +1870.3, ``rst_n`` clk           236
fast      +250.6, ``scan_en`` pclk    +1279.7, ``rst_n`` clk           224
========  ==========================  ===============================  ============

The worst arcs are at a clock slew of 1.0 ns. In the release run of 1.1 (record *Release 1.1*),
with the driving cell in the sweep, the same views fail with 488, 476 and 458 arcs over the limit
at the slow, typical and fast corners, and their hold arcs are up to 72.9, 64.7 and 50.6 ps
optimistic at ``w_fb_i[0]``. The port group comparison of release 1.0 timed
the view at one slew and one load and saw 219 ps on the same pins.

Cause and fix
-------------

The timer's model counts the clock's insertion into every setup and recovery arc, while the
constraints bound ``rst_n``, ``presetn`` and ``scan_en`` into the ``pclk`` registers by
``set_max_delay -ignore_clock_latency``. That accounts for the resets and ``scan_en``. The
model also under-counts a slow input edge on inputs with long wires: at a 1.0 ns input slew the
raw model of the top promised up to 74 ps more than the block at ``w_fb_i[0]``, and the
partition's up to 8.3 ps at ``rd_addr[3]``. Release 1.0's generator corrected only the first
cause, at one slew, and only in the top's view. The first run of the new comparison on
commit 0194e72, with that correction, still failed at both levels (``dtl_corr`` at slow: 30 arcs
over, +8.3 ps; ``bislig_dtl`` at slow: 230 arcs over, +273.2 ps).

The generator now sweeps the raw model and the flat block in the same way, and
``scripts/liberty_bounds.py`` lengthens each setup, recovery, hold and removal table of the model
by the largest optimism of its pin, clock and data edge. Clock-to-output arcs are left as
written, since one table serves both the late and the early time. The script fails if the two
sweeps time different arcs, or if an optimistic check has no arc in the model to lengthen; both
were seen once, on a block table cut to 200 rows and on a model with the setup arcs of
``scan_en`` removed.

==========  ======  ===============  ======================================  ================================
level       corner  arcs lengthened  largest setup or recovery                largest hold or removal
==========  ======  ===============  ======================================  ================================
top         slow    447              3101.6 ps, ``rst_n`` rise to ``clk``    100.3 ps, ``w_fb_i[0]``
top         typ     445              1949.2 ps, ``rst_n`` rise to ``clk``    71.1 ps, ``w_fb_i[0]``
top         fast    449              1306.9 ps, ``rst_n`` rise to ``clk``    46.2 ps, ``w_fb_i[0]``
partition   slow    100              8.3 ps, ``rd_addr[3]`` fall             13.8 ps, ``rd_addr[2]``
partition   typ     101              6.0 ps, ``rd_addr[3]`` rise             9.8 ps, ``rd_addr[2]``
partition   fast    100              4.6 ps, ``rd_addr[2]`` rise             7.7 ps, ``rd_addr[2]``
==========  ======  ===============  ======================================  ================================

The hold column comes from the driving cell. On 2db232b, without it, the largest hold
correction was 1.0 ps, and the trial integration (record *Trial integration of two copies*)
then found the top's views up to 93.0 ps optimistic in hold at the slow corner and 40.7 ps at
the fast one, at inputs with long wires such as ``w_fb_i[0]`` (0.2885 pF). A driving cell sees
the view's pin capacitance as one lumped load and takes 111.1 ps there at the fast corner,
against 49.9 ps into the block's wire, whose resistance shields part of it. The data then
arrives later through the view, and its hold slack looks larger. With the driving cell in the
sweep, the generator lengthens those hold arcs by the difference.

Result
------

All six views of c8e5ba2 pass (``build/handoff/work/arcs/*.rst`` of ``make handoff`` in the
working checkout, with the sources of c8e5ba2). Worst optimism in ps, as the view's slack less
the block's:

==========  ======  =====  ========  =====  ========  ===========  ============
level       corner  setup  recovery  hold   removal   clock to     clock to
                                                      output,      output,
                                                      late         early
==========  ======  =====  ========  =====  ========  ===========  ============
top         slow    +0.1   +0.0      +0.0   \-        +1.8         -0.1
top         typ     +0.1   +0.0      +0.0   \-        +2.2         -0.0
top         fast    +0.1   -0.0      +0.0   \-        +1.9         +0.0
partition   slow    +0.1   +0.0      +0.0   +0.0      +0.5         -0.2
partition   typ     +0.1   +0.0      +0.0   +0.0      +0.1         -0.1
partition   fast    +0.1   -0.0      +0.0   -0.0      +0.2         +0.0
==========  ======  =====  ========  =====  ========  ===========  ============

Each top view compares 10,764 arcs at 232 pins and each partition view 3,144 arcs at 66 pins.
The worst hold rows are now at the driving cell, where the view is within 0.1 ps of the block.
``paddr[1:0]``, ``penable``, ``pprot[2:0]`` and ``test_mode`` are untimed on both sides.

Not checked
-----------

The sweep covers the corners of the slew and load ranges and one driving cell, and no point
inside them, and the correction is exact only there. A weaker driving cell than
``sg13g2_buf_4`` would see more of the lumped capacitance and could find hold optimism at the
long-wire inputs again. The views describe ``func``: with ``test_mode`` high the resets
reach the registers through the bypass, which the views do not model, and the integration notes
say so. The lengthened arcs are pessimistic at the other points of their tables, by up to the
full correction.

Drivers of the hold correction (release 1.2)
--------------------------------------------

Release 1.1 corrected the views' hold arcs for one driving cell, ``sg13g2_buf_4``. The sweep
of ``make handoff`` now drives every data input from each buffer of the kit in turn
(``ARCS_DRIVERS`` in the Makefile: ``sg13g2_buf_1``, ``_2``, ``_4``, ``_8`` and ``_16``), beside
the two ideal slews, and lengthens each arc by the largest difference over all of them.
``make -j 4 handoff`` of the released build on ee2f1e6 (with the change uncommitted; layouts byte for byte
release 1.1's) took 20 minutes and passed: no arc of the six views more than 5 ps optimistic,
over 25,116 arcs at 232 pins of the top and 7,336 at 66 pins of the partition at each corner.
The uncorrected top view's largest hold difference at ``w_fb_i[0]``, read from
``build/handoff/work/bounds/bislig_dtl_CORNER_{block,model}.tsv`` of that run, in ps:

======  ==========  ==========  ==========  ==========  ===========
corner  ``buf_1``   ``buf_2``   ``buf_4``   ``buf_8``   ``buf_16``
======  ==========  ==========  ==========  ==========  ===========
slow    89.7        97.7        100.3       89.3        61.2
typ     66.4        73.3        71.1        53.2        31.8
fast    47.2        51.1        46.2        32.5        17.4
======  ==========  ==========  ==========  ==========  ===========

The difference does not fall with the drive strength: ``sg13g2_buf_2`` sets it at the typical
and fast corners, so views corrected for ``sg13g2_buf_4`` alone were up to 4.9 ps optimistic
there (fast corner). The partition's largest hold difference, at ``rd_addr[2]``, is 13.8 ps at
the slow corner under ``sg13g2_buf_4`` and ``_8``. A driver outside the five buffers is not
covered, which the integration notes say (*Timing views*).
