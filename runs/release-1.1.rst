Release 1.1
===========

Release 1.1 is commit c8e5ba2. Its layouts are run 14 (partition, ``final.gds`` a13eaf63943e,
as in release 1.0) and run 17 (top, ``final.gds`` 2611002ec68f), which is release 1.0's top with
seven buffers taken out of the reset's path to the bypass by a scripted ECO stage. The RTL is
unchanged.

Changes since release 1.0
-------------------------

* The hand-off's slow, typical and fast SPEF files are three extractions of each routed and
  filled database, with the calibrated rules scaled layer by layer to the kit's max and min
  spread, and the manifest names the rules and factors of each (record *Parasitics at each
  corner*). Release 1.0 handed off one nominal extraction under three names.
* Timed flat with those files, the reset through the bypass missed its bound in ``shift`` at
  the slow corner by 0.147 ns. The ECO stage thins the buffer chain from ``rst_n`` to the
  bypass, and the path has +0.524 ns (record *Reset bypass ECO at the top*).
* All six Liberty views are corrected against the flat block over a sweep of input slews, a
  driving cell, clock slews and loads, and compared with it arc by arc with a limit of 5 ps.
  Release 1.0's top views, laid out again from 72b1829, fail the same comparison by up to
  2.89 ns (record *Timing views without optimism*).
* The hand-off holds the 20 scan chains as a DEF ``SCANCHAINS`` section and a table, traced
  from port to port in the routed netlists by ``make check-scan`` (record *Scan description in
  the hand-off*). The integration notes give the test protocol.
* The standalone constraints name no object inside the block, and carry ``test_mode``'s case
  analysis in both modes.
* ``make trial-wrapper`` lays out two copies of the block from the hand-off files alone, merges
  the GDS, runs the kit's main DRC rules and times the wrapper from the views (record *Trial
  integration of two copies*).
* Three of the four mutants whose proofs ended undecided are proved by induction on a miter,
  and ``make signoff`` runs those proofs (record *Mutant survivors*).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of c8e5ba2 with an empty build
folder, with the specification's lock beside the clone, and ended with exit 0 after 97 minutes (5,797 s). It rebuilt
both layouts byte for byte (``final.gds`` a13eaf63943e and 2611002ec68f, the same as the build of
the working checkout) and passed sign-off at both levels:

==========  ==================  ==========  =========  =======  =====  ===  ===  =======
run         level               setup, ns   hold, ns   IR drop  power  DRC  LVS  verdict
==========  ==================  ==========  =========  =======  =====  ===  ===  =======
S27         dtl_corr            +0.953868   +0.054602  0.058%   35.8   0    10   PASS
S28         bislig_dtl          +0.40925    +0.071097  0.134%   178.7  0    12   PASS
==========  ==================  ==========  =========  =======  =====  ===  ===  =======

Setup is at the slow corner in ``func``, hold at the fast corner, power in mW at the typical
corner, and LVS gives the items that passed. ``--record`` rewrote three figures of the top in
``runs/signoff.csv``: cell area 366,159 to 365,863 um2, wire 1.49819 to 1.49824 m and power
178.655 to 178.654 mW. Every check of the project after them passed::

   budgets: 18 passed, 0 failed
   RESET CHECK PASS
   check floorplan: dtl_corr PASS (0 misses)
   check floorplan: bislig_dtl PASS (0 misses)
   contexts: PASS, 67 pins alike in 4 contexts apart from the allowed differences
   equiv: EQUIVALENT (exit 0) ... (both levels, the top's ECO netlist)
   SCAN SIM PASS (both levels)
   flat timing: PASS in mode func and shift at the slow and fast corners
   handoff: 23 files listed in build/handoff/MANIFEST
   check scan: passed, 20 chains as described
   handoff-timing: passed, see build/handoff/work/timing/parasitics.rst
   arcs-release-1.0: the top's views of release 1.0 fail at every corner, as they must
   trial-wrapper: PASS, layout, timing and DRC of two copies from the hand-off views
   retry-corr-104, retry-corr-110, retry-top-96: PASS (prover PASS, expected PASS)
   caught-induct-4: PASS (prover FAIL, expected FAIL)

The six views passed the arc comparison at every corner. The trial's DRC took 2,771 s on four
threads and found 769 markers, all of them of the two kinds that it lists without counting:
AFil.g on the wrapper's die (1) and ``metal1_pin_Offgrid`` inside the kit's coefficient SRAM
(768).

Flat timing across both levels:

==============  ===========================  ===========================
mode, corner    sign-off's parasitics,       hand-off's parasitics,
                setup / hold (ns)            setup / hold (ns)
==============  ===========================  ===========================
func, slow      +0.4076 / +0.1839            +0.2617 / +0.2822
func, fast      +2.9932 / +0.0547            +2.9496 / +0.0847
shift, slow     +0.8681 / +0.1839            +0.5235 / +0.2822
shift, fast     +4.7139 / +0.0548            +4.6681 / +0.0847
==============  ===========================  ===========================

In the same clone, ``signoff run signoff/LEVEL.toml --release`` then passed at both levels, each
with ``--out build/signoff-release/LEVEL`` and five cores, started once sign-off had passed in
the ``make signoff`` above and while its trial integration still ran its DRC:

==========  ==================  ==========  =========  =======  =====  ===  =======  =====
run         level               setup, ns   hold, ns   IR drop  power  DRC  verdict  time
==========  ==================  ==========  =========  =======  =====  ===  =======  =====
S29         dtl_corr            +0.953868   +0.054602  0.058%   35.8   0    PASS     701 s
S30         bislig_dtl          +0.40925    +0.071097  0.134%   178.7  0    PASS     1699 s
==========  ==================  ==========  =========  =======  =====  ===  =======  =====

S29 passed 30 checks and S30 31, with the release bars and ``signoff/pending`` empty. As for a
release of over 10,000 cells, the kit's extra DRC rules were not run.

Figures that moved
------------------

==========================================  ====================  ====================
figure                                      release 1.0           release 1.1
==========================================  ====================  ====================
top ``final.gds``                           a3154d1323ac          2611002ec68f
top cell area (sign-off)                    366,159 um2           365,863 um2
flat, ``shift`` at slow, sign-off's         +0.2618 ns            +0.8681 ns
parasitics
flat, ``shift`` at slow, hand-off's         -0.1469 ns            +0.5235 ns
parasitics
hand-off SPEF files per level               1 extraction          3 extractions
top view, worst optimism of any arc         2893.9 ps (slow)      2.2 ps (typ)
hand-off files                              21                    23
mutants left open                           4                     1
==========================================  ====================  ====================

The release 1.0 figure of ``shift`` with sign-off's parasitics is from S21 and S22, and the one
with the hand-off's parasitics from release 1.0's layout extracted with release 1.1's rules
(record *Reset bypass ECO at the top*). Setup and hold at each level and in ``func`` are those of
release 1.0.

Release 1.0 still builds: ``make arcs-release-1.0``, part of the run above, laid out commit
72b1829 again in a clone and gave its checksums a13eaf63943e and a3154d1323ac.

Continuous integration, ``.ci/run`` with an empty ``HOME`` in a fresh clone, passed on c8e5ba2
in 443 s and on 83cdb6e, which records these runs, in 413 s. It runs the small cases of the scan
check and the arc comparison, and none of the checks that need routed layouts.
