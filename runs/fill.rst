Fill and density
================

Sources: d9bbc33 (flow), 5238544 (the layouts of runs 14 and 15, ``final.gds`` a13eaf63943e for
the partition and 1076968ea583 for the top), and 72b1829 (release 1.0, the top of run 16,
``final.gds`` a3154d1323ac, timed with the fill in its ``make signoff``).

Runs 5 and 13 held fill cells in the rows and no other fill, and the partition's GDS failed
every minimum-density rule of the kit (record *Density rules of the partition*). Two stages now
fill both levels. Decap cells take every gap of the rows wide enough for them ahead of detailed
routing, and fill cells the rest (``flow/scripts/decap_fill.tcl``). Metal fill follows the
routed database in the final stage (``flow/scripts/metal_fill.tcl``), by the flow's density
fill with the rules in ``flow/fill.json``. The plan's section *Fill* gives the rules and which
level fills which layer.

Two trials on the partition's routed database of run 5 set the rules. The platform's own fill
rules, which keep 1.0 um from wires and 1.2 um between shapes of 2 x 5 um, added only 11.9% to
Metal2, which would have left it at about 23%. With the kit's spacings (0.42 um to wires, 0.8 um
between shapes of 5 x 2.4, 2 x 2 and 1 x 1 um) Metal2 gained 28.9%. The first build with these
rules kept the narrow fill cells alone in the rows, and Activ came to 34.44%, just under the
35% of AFil.g. With decap cells in the gaps it reached 40.57%.

Density of the partition
------------------------

From the density deck of sign-off S16 (whole run, ``[decks] density = true``), against the
check of run 5:

==========  ===========  ===========  ============
layer       run 5        run 14       kit's range
==========  ===========  ===========  ============
Activ       31.20%       40.57%       35 to 55%
GatPoly     19.52%       26.97%       at least 15%
Metal1      25.60%       41.61%       35 to 60%
Metal2      11.32%       40.22%       35 to 60%
Metal3      12.70%       41.70%       35 to 60%
Metal4      11.12%       47.36%       35 to 60%
Metal5       5.61%       54.23%       35 to 60%
TopMetal1    8.60%       38.54%       25 to 70%
TopMetal2    0.00%       37.55%       25 to 70%
==========  ===========  ===========  ============

No density rule failed in S16, the 800 um window rules included, and the kit's main and extra
rules found no marker in the filled GDS. The router's checker and the trace of wires and fill
found no short (routing, 6 of 6 items), and LVS passed with the fill in the GDS.

Density of the top
------------------

The top's GDS of run 13 was never checked for density. On runs 15 and 16, the checks of the
kit's extra rules with ``density = true`` (record *Extra DRC rules at the top*) read the whole
merged GDS, the four filled partitions included, and found no marker. Release sign-off S22 ran
the same density deck on run 16 and passed it.

==========  ===========  ===========  ============
layer       run 15       run 16       kit's range
==========  ===========  ===========  ============
Activ       38.92%       38.92%       35 to 55%
GatPoly     26.17%       26.17%       at least 15%
Metal1      41.14%       41.14%       35 to 60%
Metal2      40.43%       40.41%       35 to 60%
Metal3      40.96%       41.06%       35 to 60%
Metal4      46.94%       47.12%       35 to 60%
Metal5      50.83%       50.97%       35 to 60%
TopMetal1   38.32%       38.38%       25 to 70%
TopMetal2   49.67%       49.67%       25 to 70%
==========  ===========  ===========  ============

TopMetal2 holds the top's straps, the partitions' fill between them and the top's own fill
around the partitions. Sign-off reads the partitions as black boxes for the spacing rules, so
the spacing between the top's straps and the partitions' fill was measured by hand on the merged
GDS of runs 15 and 16 with KLayout's separation check, with the same result on both: no drawn TopMetal2 shape lies within 3.0 um of a fill
shape (TM2Fil.c) or overlaps one, while the same check at 4.0 um finds 14,544 pairs, as the
lanes leave 3.5 um.

Timing with fill
----------------

Sign-off's extraction does not see the fill. S16's slow and fast parasitics, extracted once
from ``final.def`` and once from a copy without its ``FILLS`` section, give the same 100.328 pF
of net capacitance and the same slack (+0.95387 ns setup, +0.054602 ns hold), the same as
run 5 in S5.

The flow's own extraction does see it, so ``make fill-timing`` bounds the effect: each level is
extracted with its fill and again with the fill removed, in one session for each mode and
corner, and flat timing then runs on the filled parasitics of both levels. On the partition:

====================  =========  ==========  ========
functional mode       no fill    fill        change
====================  =========  ==========  ========
setup, slow           +0.9670    +0.8380     -0.1290
hold, fast            +0.0740    +0.0919     +0.0179
====================  =========  ==========  ========

The fill takes 0.13 ns from the slow corner's worst setup path, against a margin of 0.95 ns,
and adds 0.018 ns to the worst hold slack at the fast corner. On the top of run 16, in the
``make signoff`` of release 1.0:

====================  =========  ==========  ========
top, mode and check   no fill    fill        change
====================  =========  ==========  ========
func, setup, slow     +0.4799    +0.4084     -0.0716
func, hold, fast      +0.0977    +0.1020     +0.0043
shift, setup, slow    +0.8985    +0.8457     -0.0528
shift, hold, fast     +0.0977    +0.1020     +0.0043
====================  =========  ==========  ========

Flat timing of both levels from the filled parasitics of the flow's extraction, against flat
timing from sign-off's parasitics in the same run:

====================  ======================  ==================
mode, corner          sign-off's, no fill     own, with fill
====================  ======================  ==================
func, slow            +0.4076 / +0.1839       +0.4084 / +0.2421
func, fast            +2.9838 / +0.0547       +2.9132 / +0.1020
shift, slow           +0.2618 / +0.1839       +0.2185 / +0.2421
shift, fast           +4.4169 / +0.0548       +4.4068 / +0.1020
====================  ======================  ==================

Each cell gives setup and hold slack in ns. The two columns also differ in their extraction, so
only the per-level tables above isolate the fill. Every figure stays positive: the thinnest
setup margin with fill is the reset bypass in ``shift`` (+0.2185 ns), and the thinnest hold
margin is the partition's SRAM write data at the fast corner, which the fill raises.
