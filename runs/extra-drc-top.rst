Extra DRC rules at the top
==========================

Sources: e606b21 (the layout of run 13, ``final.gds`` 0ab4534343a2, with the partition's GDS
e7a0e7f6b770).

The top's sign-off configuration leaves out the kit's extra DRC rules (``[decks] extra_rules =
false``), as sign-off does at a release above 10,000 cells. To check them all the same, the
top's GDS was run once by hand through sign-off's DRC alone, with a copy of
``signoff/bislig_dtl.toml`` in which ``extra_rules`` is true, as ``signoff run ... --only drc
-j 4`` with its own output folder. The copy was not committed. Sign-off reads the partition as a
black box here, since the partition's own whole runs passed the same rules.

The main rules ran again and found no marker, as in S15. The extra rules run as six KLayout
decks, four at a time here, on one core each:

=====  ======================================  =======  ===============================
deck   rules                                   markers  time
=====  ======================================  =======  ===============================
0      194 front-end rules (NW.a onwards)      0        8,575 s
1      latch-up, LU.a                          0        1,374 s
2      latch-up, LU.d                          0        807 s
3      latch-up, LU.d1                         0        723 s
4      latch-up, LU.c and LU.c1                \-       not finished after 180 minutes
5      93 metal, via, fill and slot rules      0        472 s
=====  ======================================  =======  ===============================

The run ended after 185 minutes with::

   ERROR drc          2 of 3 items passed, 11108 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

On the partition the same deck 4 took 2,656 s and deck 0 took 2,275 s, so deck 4 would likely
need more than the 8,575 s that deck 0 took at the top; that was not tried. The latch-up rules
LU.c and LU.c1 are therefore unchecked on the top's own area, and the other extra rules found
no marker there. The run is not a sign-off result.

Second run, on the filled top
-----------------------------

Sources: 5238544 (the layout of run 15, ``final.gds`` 1076968ea583, with the partition's GDS
a13eaf63943e, which passed all of these rules in S16).

The same check was run on the filled top, with ``density = true`` as well and a patience of 5,
four decks at a time (``signoff run ... --only drc -j 4``, its own output folder, the copy of the
configuration not committed). It passed, with no marker in any deck, in 3,175 s:

=====  ======================================  =======  ========
deck   rules                                   markers  time
=====  ======================================  =======  ========
0      194 front-end rules (NW.a onwards)      0        2,254 s
1      latch-up, LU.a                          0        830 s
2      latch-up, LU.d                          0        802 s
3      latch-up, LU.d1                         0        815 s
4      latch-up, LU.c and LU.c1                0        824 s
5      93 metal, via, fill and slot rules      0        683 s
\-     density                                 0        1,909 s
=====  ======================================  =======  ========

From deck 4::

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0

The latch-up deck that had not ended after 180 minutes on the top of run 13 took 14 minutes
here, and deck 0 took a quarter of its earlier time. The cause was not looked into. As in the
first run, sign-off reads the partitions as black boxes for these rules, and the density deck
reads the whole merged GDS.

Third run, on the top of release 1.0
------------------------------------

Sources: 72b1829 (the layout of run 16, ``final.gds`` a3154d1323ac, with the partition's GDS
a13eaf63943e). The top of run 16 was placed afresh for the reset bypass, so the same check ran
once more, three decks at a time and at the lowest scheduling priority beside the release runs.
It passed with no marker in any deck, in 4,578 s:

=====  ======================================  =======  ========
deck   rules                                   markers  time
=====  ======================================  =======  ========
0      194 front-end rules (NW.a onwards)      0        2,952 s
1      latch-up, LU.a                          0        660 s
2      latch-up, LU.d                          0        957 s
3      latch-up, LU.d1                         0        943 s
4      latch-up, LU.c and LU.c1                0        1,285 s
5      93 metal, via, fill and slot rules      0        672 s
\-     density                                 0        2,380 s
=====  ======================================  =======  ========
