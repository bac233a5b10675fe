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

In ``make signoff``
-------------------

The check now runs in ``make signoff`` at all four levels. ``make antenna-strict`` runs it on
both levels of the build that ``LAGS`` selects (``make antenna-strict-LEVEL`` on one), on one
thread a level, and ``signoff-build`` runs both levels in its last group of checks, beside the
trial wrapper and the inductions. ``scripts/antenna_strict.py`` writes the deck from the kit's
``antenna.drc`` with the closing notes' sed at every run and stops if any of the edits did not
take. It then runs KLayout in batch mode and judges the report database. Each level's folder
``build/antenna-strict/LEVEL`` (``antenna-strict_l128`` at 128 lags) holds ``strict.drc``,
``antenna.lyrdb``, ``antenna.log`` and, once the level passes, ``pass``.

A level fails when the deck cannot be written, KLayout exits with an error or runs past 90
minutes, the report is missing or does not parse, or its categories differ from those that the
deck writes. The script reads them from the deck's ``output`` calls, with the loops over the
seven metals and six vias expanded, which gives the 31 of every run so far. Any marker fails
the level. The closing notes let an antenna ratio up to 220 stand against the limit of 200, and
the check does not take that allowance, so a marker must be judged by hand.

Note that the stricter deck sets the diode flag to 0, so every gate is judged against the
limits without a diode (200 for metal, 20 for vias), and a layer's area counts only where no
diode is joined at or below it.

Fixture
~~~~~~~

``make antenna-strict-test`` (in ``make ci``, 8 seconds) draws a 0.065 um2 gate with a 60 um
Metal1 run and a 60 um Metal2 run back, and runs the check on two variants of it:

==============  ==========================================  ====  ==========================
case            diode                                       exit  result
==============  ==========================================  ====  ==========================
``high_diode``  joined from the Metal2 run through Metal3   1     7 markers, Ant.b_Metal1
                only                                              to Ant.b_TopMetal2
``low_diode``   under the Metal1 run, with a contact        0     31 categories, no marker
==============  ==========================================  ====  ==========================

The kit's own deck, run by hand on ``high_diode``, wrote its 31 categories and no marker, so
the fixture shows the case that the stricter deck exists for. The test also spoils the passing
report (two categories taken out, the file cut short, no file) and the run (a top cell that the
GDS does not have, no kit deck), and each of these fails.

Runs
~~~~

The check ran by make on the partitions' GDS files then in ``build/``, on one thread each,
beside a layout job that held the machine at a load of 12 to 15::

   make antenna-strict-dtl_corr
   make LAGS=128 antenna-strict-dtl_corr_l128

Each report database held its 31 categories and no item, and each level wrote its ``pass``:

====================  ============  ========  =======
level                 GDS           markers   minutes
====================  ============  ========  =======
``dtl_corr``          9ea2daff3e83  0         5.0
``dtl_corr_l128``     c7a10fbd17b5  0         5.4
====================  ============  ========  =======

From the partition's run at 120 lags::

   antenna-strict: 31 categories in the report, 31 rules in the deck, 0 markers
   antenna-strict: dtl_corr: PASS

The tops were not run here. The next release run of ``make signoff`` is their first run in
make, and the earlier runs by hand took 17 to 30 minutes for a top.

Release 1.4
~~~~~~~~~~~

The release run of release 1.4 at 1fdd8f9 (record *Release 1.4 runs*) ran the check on all four
layouts, on one thread each beside its other checks. Each report database held its 31
categories and no item:

====================  ============  ========  =======
level                 GDS           markers   minutes
====================  ============  ========  =======
``dtl_corr``          9ea2daff3e83  0         6.5
``bislig_dtl``        8ea09109c70a  0         18.4
``dtl_corr_l128``     147944813734  0         7.5
``bislig_dtl_l128``   2a0188b52535  0         17.9
====================  ============  ========  =======

The derivative partition's GDS of the runs above (c7a10fbd17b5) was laid out again with its
raised hold margin before the release run, so its figure there is of an earlier layout.
