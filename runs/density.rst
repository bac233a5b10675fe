Density rules of the partition
==============================

Sources: e606b21 (the layout of run 5, ``final.gds`` e7a0e7f6b770).

No sign-off configuration of the project sets ``[decks] density``, so no whole run checks the
kit's density rules. To learn how far the layout is from them, the partition's GDS was checked
once by hand with a copy of ``signoff/dtl_corr.toml`` that adds ``density = true`` and leaves
out the extra rules, as ``signoff run ... --only drc -j 8`` with its own output folder. The copy
was not committed. The run took 10 minutes and failed, as expected of a block that holds fill
cells and no metal fill.

From the deck's density table:

==========  =======  ==========
layer       density  kit's range
==========  =======  ==========
Activ       31.20%   35 to 55%
GatPoly     19.52%   at least 15%
Metal1      25.60%   35 to 60%
Metal2      11.32%   35 to 60%
Metal3      12.70%   35 to 60%
Metal4      11.12%   35 to 60%
Metal5       5.61%   35 to 60%
TopMetal1    8.60%   25 to 70%
TopMetal2    0.00%   25 to 70%
==========  =======  ==========

The failing rules were AFil.g, M1.j to M5.j, TM1.c and TM2.c (global minimum densities), and
M1Fil.h to M5Fil.h (coverage of 25% in any 800 x 800 um window, 1 window on Metal1 and 6 on each
of Metal2 to Metal5). No rule failed for too much density. The top's GDS was not checked.

The layouts hold fill cells in the rows and no metal fill, so these rules cannot pass until
metal and Activ fill are added to the GDS. The project's flow adds none.
