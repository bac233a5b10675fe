Stricter antenna check
======================

Sources: 1095b1c (the layouts of runs 5 and 13, ``final.gds`` e7a0e7f6b770 for the partition
and 0ab4534343a2 for the top).

Sign-off's antenna check reads the router's database, and the kit's antenna deck counts a gate
as protected when only a higher metal joins its driver. Neither sees whether the diodes that
``flow/scripts/edge_antennas.tcl`` places at the partition's edge nets really protect the gates
of the top. The stricter copy of the kit's deck that sign-off's closing notes give counts a
diode only where it is joined below the layer being judged. It was run once by hand on each
level's GDS, with KLayout in batch mode, and is not part of ``make signoff``.

==========  ============  ========  =======
level       GDS           markers   minutes
==========  ============  ========  =======
dtl_corr    e7a0e7f6b770  0         5
bislig_dtl  0ab4534343a2  0         25
==========  ============  ========  =======

From the top's run::

   Executing rule Ant.h
   Executing rule Ant.i

and the report database held no item in any category. The check was repeated only on the
layouts listed in the sections below.

Filled layouts
--------------

The same check was run once more on the layouts of release 1.0, on the same terms:

==========  ============  ========  =======  =====
level       GDS           markers   minutes  run
==========  ============  ========  =======  =====
dtl_corr    a13eaf63943e  0         11       14
bislig_dtl  a3154d1323ac  0         30       16
==========  ============  ========  =======  =====

Derivative layouts
------------------

The same check was run once on the 128-lag layouts of commit 809578f, after the top's setup ECO,
on the same terms, side by side on one core each. Each report database held its 31 categories
and no item:

====================  ============  ========  =======
level                 GDS           markers   minutes
====================  ============  ========  =======
``dtl_corr_l128``     534e02d2f323  0         6
``bislig_dtl_l128``   486158919289  0         17
====================  ============  ========  =======

The released build's layouts in release 1.2 are release 1.1's byte for byte. Of these, the
partition's (a13eaf63943e) is the one checked above; the top's (2611002ec68f) was not
checked.

Release 1.3
-----------

The same check was run once on the four layouts of release 1.3 (commit 387ea09), on the same
terms, on one core each. The partitions' GDS files are those of the working checkout's layout
at 7c4fe8b, which the release run rebuilt byte for byte, and the tops' are the release run's
own. Each report database held its 31 categories and no item:

====================  ============  ========  =======
level                 GDS           markers   minutes
====================  ============  ========  =======
``dtl_corr``          d900a9506266  0         5
``bislig_dtl``        d92880a5a7bb  0         18
``dtl_corr_l128``     dadd1e0dcfa5  0         6
``bislig_dtl_l128``   bfff6fc0b0d8  0         19
====================  ============  ========  =======

The same check then ran on release 1.2's top at 120 lags (2611002ec68f, in the clone of
809578f), which had not been checked before: 31 categories and no item, in 20 minutes.
