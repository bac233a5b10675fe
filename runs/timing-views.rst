Timing views without optimism
=============================

Sources: commit 2db232b, on the layouts of the partition's run 14 (``final.gds`` a13eaf63943e)
and the top after its scripted ECO (``final.gds`` 2611002ec68f), with the per-corner parasitics
of the record *Parasitics at each corner*. Release 1.0's views were rebuilt from commit 72b1829
by ``make arcs-release-1.0``, which laid out both levels again in a clone in three minutes and
gave the release's checksums (a13eaf63943e and a3154d1323ac).

Every view is now compared with its flat level arc by arc. ``flow/scripts/handoff_arcs.tcl``
times each data pin of the flat level, and of one copy of the view in a shell with the same
ports, for each clock, data edge and check, at input slews of 0.02 and 1.0 ns, clock slews of
0.02 and 1.0 ns and output loads of 0.01 and 0.1 pF. ``scripts/handoff.py arcs`` compares the two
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

The worst arcs are at a clock slew of 1.0 ns. The port group comparison of release 1.0 timed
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

==========  ======  =================  ============================================
level       corner  arcs lengthened    largest
==========  ======  =================  ============================================
top         slow    447                3101.6 ps, ``rst_n`` rise to ``clk``
top         typ     266                1949.2 ps, ``rst_n`` rise to ``clk``
top         fast    251                1306.9 ps, ``rst_n`` rise to ``clk``
partition   slow    100                8.3 ps, ``rd_addr[3]`` fall
partition   typ     101                6.0 ps, ``rd_addr[3]`` rise
partition   fast    100                4.6 ps, ``rd_addr[2]`` rise
==========  ======  =================  ============================================

Result
------

All six views pass (``build/handoff/work/arcs/*.rst``). Worst optimism in ps, as the view's slack
less the block's:

==========  ======  =====  ========  =====  ========  ===========  ============
level       corner  setup  recovery  hold   removal   clock to     clock to
                                                      output,      output,
                                                      late         early
==========  ======  =====  ========  =====  ========  ===========  ============
top         slow    +0.1   +0.0      +0.0   \-        +1.8         -0.1
top         typ     +0.1   +0.0      +0.1   \-        +2.2         -0.0
top         fast    +0.1   -0.0      +0.1   \-        +1.9         +0.0
partition   slow    +0.1   +0.0      +0.0   +0.0      +0.5         -0.2
partition   typ     +0.1   +0.0      +0.0   -0.0      +0.1         -0.1
partition   fast    +0.1   -0.0      +0.0   -0.0      +0.2         +0.0
==========  ======  =====  ========  =====  ========  ===========  ============

Each top view compares 7,176 arcs at 232 pins and each partition view 2,096 arcs at 66 pins.
``paddr[1:0]``, ``penable``, ``pprot[2:0]`` and ``test_mode`` are untimed on both sides.

Not checked
-----------

The sweep covers the corners of the slew and load ranges and no point inside them, and the
correction is exact only there. The views describe ``func``: with ``test_mode`` high the resets
reach the registers through the bypass, which the views do not model, and the integration notes
say so. The lengthened arcs are pessimistic at the other points of their tables, by up to the
full correction.
