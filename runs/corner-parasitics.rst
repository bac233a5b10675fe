Parasitics at each corner
=========================

Sources: commit 2db232b, with the layouts of runs 14 and 17 and sign-off's parasitics of S25 and
S26 (``build/signoff/LEVEL/parasitics``). ``make handoff`` wrote the files and ``make
handoff-timing`` compared them with sign-off's.

Release 1.0 handed off one nominal extraction under three names. Its manifest, rebuilt from
72b1829 by ``make arcs-release-1.0``, lists the same checksum for each level's three files::

   33523240  c16ff913fe8e...  bislig_dtl_fast.spef
   33523240  c16ff913fe8e...  bislig_dtl_slow.spef
   33523240  c16ff913fe8e...  bislig_dtl_typ.spef

Rules of each corner
--------------------

The kit carries the flow's calibrated rules (``IHP_rcx_patterns.rules``, which sign-off also
reads) and three further rule files at max, nominal and min. These three were tried first as
they stand (``make kit-rules``). They give about three times sign-off's capacitance on both
levels, and flat timing fails by 7.31 ns at the slow corner, with the partitions' clock
insertion at up to 4.87 ns against 2.96 ns with sign-off's parasitics:

==========  ======  =============  ==============  =====
level       corner  sign-off (pF)  kit rules (pF)  ratio
==========  ======  =============  ==============  =====
dtl_corr    slow    112.367        337.427         3.003
dtl_corr    typ     100.328        300.983         3.000
dtl_corr    fast    88.288         263.608         2.986
bislig_dtl  slow    254.259        791.341         3.112
bislig_dtl  typ     227.017        708.681         3.122
bislig_dtl  fast    199.775        629.657         3.152
==========  ======  =============  ==============  =====

Their coupling between two Metal2 wires at the minimum spacing of 0.21 um is 0.46 fF/um, against
0.118 fF/um in the calibrated rules and about 0.085 fF/um for two parallel plates of Metal2's
0.49 um thickness in an oxide of relative permittivity 4.1. The kit's flow configuration marks
these files as experimental. They are not used for the hand-off, and ``make kit-rules`` still
writes and times them for comparison (it exits with an error, since flat timing fails).

The hand-off instead scales the calibrated rules layer by layer. ``scripts/corner_rules.py``
takes the mean ratio of the kit's max (or min) file to its nominal one over every table row of a
layer, for coupling, fringe and resistance, and raises a capacitance factor to at least 1.12
(or lowers it to at most 0.88), which is sign-off's own scaling of its capacitance at the slow
and fast corners. The typical corner keeps the calibrated rules. The extraction also takes the
cut resistances from the technology LEF, which the routed database held at a tenth of their
value.

======  ========  ===========  ===========
corner  coupling  fringe       resistance
======  ========  ===========  ===========
slow    1.120     1.120-1.159  1.167-1.364
fast    0.868-    0.849-0.880  0.636-0.833
        0.880
======  ========  ===========  ===========

The factors of each layer are in the manifest's ``Parasitics`` part. The script fails on a row
that it cannot read, on a table with fewer rows than its ``DIST`` line counts, on a file that
ends inside a table, and when no row or no row of a layer is scaled. It was seen to fail on
the calibrated file cut at 20,000 bytes (``unreadable row``) and with six rows taken out of one
table (``table of 7 rows where 13 are given``).

Against sign-off's parasitics
-----------------------------

From ``build/handoff/work/timing/parasitics.rst``:

==========  ======  =============  =============  =====  ==============  ==============
level       corner  sign-off (pF)  hand-off (pF)  ratio  sign-off (ohm)  hand-off (ohm)
==========  ======  =============  =============  =====  ==============  ==============
dtl_corr    slow    112.367        139.780        1.244  3,117,781       3,164,270
dtl_corr    typ     100.328        121.455        1.211  3,117,781       3,105,702
dtl_corr    fast    88.288         103.790        1.176  3,117,781       3,047,133
bislig_dtl  slow    254.259        291.752        1.147  4,327,841       4,420,683
bislig_dtl  typ     227.017        254.682        1.122  4,327,841       4,309,471
bislig_dtl  fast    199.775        218.637        1.094  4,327,841       4,198,270
==========  ======  =============  =============  =====  ==============  ==============

Sign-off writes one extraction and scales its capacitance by 1.12 and 0.88 when it times the
corners, so its three totals differ only by that factor. The hand-off carries 9 to 24% more
capacitance at the same corner, most of it from the metal fill, which sign-off's extraction
does not see (the partition is filled to 29 to 49% on Metal2 to TopMetal2, the top's own area
to 7 to 10%). Resistance agrees to 3%.

The worst setup and hold paths of each flat session were timed again with the hand-off's files,
net by net (``nets_MODE_CORNER.tsv``):

=====  ======  =====  ===============  ===============  ==============  ==============  ==============
mode   corner  path   slack, sign-off  slack, hand-off  wires, sign-    wires, hand-    largest net
                                                        off (ns)        off (ns)        change
=====  ======  =====  ===============  ===============  ==============  ==============  ==============
func   slow    setup  +0.4076          +0.2824          0.0401          0.0473          +6.7 ps
func   slow    hold   +0.1839          +0.3063          0.0036          0.0044          +0.6 ps
func   fast    setup  +2.9932          +2.9465          0.1809          0.1716          -9.5 ps
func   fast    hold   +0.0547          +0.0847          0.0032          0.0036          +0.2 ps
shift  slow    setup  +0.8681          +0.6785          0.0281          0.0298          +0.6 ps
shift  slow    hold   +0.1839          +0.3063          0.0036          0.0044          +0.6 ps
shift  fast    setup  +4.7139          +4.6681          0.2476          0.2446          +1.7 ps
shift  fast    hold   +0.0548          +0.0847          0.0032          0.0036          +0.2 ps
=====  ======  =====  ===============  ===============  ==============  ==============  ==============

The data wires of these paths change by a few ps. The slack moves mostly through the clock
tree, whose nets carry the fill's coupling too: with the hand-off's fast files the clock reaches
the partitions' registers 35 to 39 ps later on average (1.3203 ns at ``u_corr0`` against
1.2855 ns), and the top's registers and memories 32 and 33 ps later. On the worst hold path, from a partition's register
into its own SRAM's data pin, the launch moves more than the capture, so the hand-off reads
30 ps more hold slack at the fast corner than sign-off does. Sign-off's +0.0547 ns stays the
figure of record.

Flat timing with the hand-off's files
-------------------------------------

=============  =================  ===================  ==================  ===================
mode, corner   release 1.0,       release 1.0, hold    run 17, setup       run 17, hold
               setup (ns)         (ns)                 (ns)                (ns)
=============  =================  ===================  ==================  ===================
func, slow     +0.2617            +0.2822              +0.2617             +0.2822
func, fast     +2.9497            +0.0847              +2.9496             +0.0847
shift, slow    -0.1469            +0.2822              +0.5235             +0.2822
shift, fast    +4.3713            +0.0847              +4.6681             +0.0847
=============  =================  ===================  ==================  ===================

The one negative slack, the reset through the bypass into ``u_corr0`` in ``shift`` at the slow
corner, was fixed on the routed top by the scripted ECO stage. The record *Reset bypass ECO at
the top* gives the cause and the commands that timed release 1.0's layout.

Not checked
-----------

The scaling keeps the calibrated rules' shape and borrows only the kit's spread between
corners, layer by layer, so it is no substitute for rules calibrated at the corners. Sign-off's
own extraction was not changed and still leaves out the fill. The kit's rule files were judged
by their coupling at minimum spacing and by the timing they give, not against a field solver.
