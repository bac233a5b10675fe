Metal-only ECO trial
====================

Sources: ``make -j 3 eco-trial`` at commit f8cf982 in the clone of the release run of release
1.4 (record *Release 1.4 runs*), on that run's 120-lag layouts: the partition's ``final.gds``
9ea2daff3e83 (layout run 27) and the top's 8ea09109c70a (layout run 32). The trial wrote the
ECO layouts ``build/eco-trial/dtl_corr/final.gds`` (c76b6d36dda4) and
``build/eco-trial/bislig_dtl/final.gds`` (285032f65910), and its sign-off runs are S81 to S83 in
``runs/README.rst``. It ended with::

   eco-trial: PASS, equivalence, base-layer XOR and sign-off's decks, antennas and timing at both levels

It took 28 minutes beside the release run's last checks. The ECO stage itself, patch to GDS,
took about 20 s a level, and sign-off's DRC of the top's ECO layout the longest (1,561 s).

Inside the release run's own ``make signoff`` at 1fdd8f9, the trial stopped at both levels in
its last step, where ``do-gds`` ran before ``do-6_final`` had written the final DEF under the
``make -j`` of the last group of checks::

   ERROR: RuntimeError: Unable to open file: .../eco/6_final.def (errno=2) in Layout.read

Commit f8cf982 runs the final steps with ``-j1``. The trial was first run, one target at a time,
on layout runs 27 and 28 of the working checkout (S69 to S71). The partition's ECO layout came
out the same there, and the top's differed with its base layout.

Each level takes one change that the RTL does not have, given as a patch in ``flow/eco/trial``
and as connections of spare cells beside it. The section *Metal-only ECO* of
``doc/integration.rst`` describes the stage.

Changes
-------

===========  =====================================================================================
level        change
===========  =====================================================================================
dtl_corr     ``rd_valid`` is set only when the captured bank differs from the sweep's
             (``capture_pending & (capture_bank != sweep_bank)``)
bislig_dtl   new sticky bit ``STATUS[18]`` in ``dtl_regs`` on ``clk``, set by a hold, cleared by a
             read of ``STATUS`` and read back through the APB crossing
===========  =====================================================================================

At the top, the register's set and clear are ``held_seen_next = held | (held_seen & ~status_read)``,
which is one O21AI on the flop's ``Q_N`` and the inverted hold. The readback ORs
``held_seen & status_read`` into the old data input of ``u_regs.read_data[18]`` with an A21OI and an
inverter. The STATUS read is the routed net ``_00986_``, the old data input is ``_01039_``, and the
flop's reset is ``net3278``, a leaf of the main reset. Every name was checked against the routed
``final.def`` of layout run 32. The reset leaf of layout run 28, ``net3274``, drives
``u_corr0/rst_n`` in run 32, so the change file names another leaf for that layout.

Spare cells used
----------------

Positions are the lower-left corners in the level's own coordinates, from
``build/eco-trial/LEVEL/eco/spares_taken.txt``.

==========  ===================  ===================  ==================  =============================
level       spare                cell                 position (um)       function
==========  ===================  ===================  ==================  =============================
dtl_corr    ``spare_1_xor2``     ``sg13g2_xor2_1``    476.64, 400.68      bank comparison
dtl_corr    ``spare_1_nand2_0``  ``sg13g2_nand2_1``   471.36, 396.90      qualified capture
dtl_corr    ``spare_1_inv_0``    ``sg13g2_inv_1``     475.20, 396.90      ``rd_valid`` data input
bislig_dtl  ``spare_6_flop_1``   ``sg13g2_sdfrbp_1``  2,934.24, 1,409.94  register ``u_regs.held_seen``
bislig_dtl  ``spare_6_inv_1``    ``sg13g2_inv_1``     2,956.32, 1,409.94  inverted hold
bislig_dtl  ``spare_6_o21ai``    ``sg13g2_o21ai_1``   2,964.00, 1,409.94  set and clear
bislig_dtl  ``spare_6_a21oi``    ``sg13g2_a21oi_1``   2,961.60, 1,409.94  readback
bislig_dtl  ``spare_6_inv_0``    ``sg13g2_inv_1``     2,956.32, 1,406.16  ``read_data[18]`` data input
==========  ===================  ===================  ==================  =============================

The flop ``spare_6_flop_1`` was renamed ``u_regs.held_seen$_DFF_PN0_`` and stays in its scan
chain. The partition changed 9 nets (3 new), and the top 14 (5 new).

Wire and fill
-------------

The patch step took out the wires of every changed net and the router laid them again, with
20,444 nets of the partition and 25,819 of the top held as special wiring. Both levels routed
with no violation and no antenna fault on the first pass, and no cell was added. Lengths are
from the ``eco_patch.log`` and ``eco_splice.log`` of each level.

=========  ===================  ===================  ===================  ===================
layer      dtl_corr taken out   dtl_corr laid        bislig_dtl taken     bislig_dtl laid
                                                     out
=========  ===================  ===================  ===================  ===================
Metal2     111.05 um            20.38 um             78.54 um             32.93 um
Metal3     303.19 um            36.12 um             213.41 um            49.48 um
Metal4     119.34 um            428.79 um            94.50 um             488.88 um
Metal5     0                    1,015.08 um          0                    997.02 um
all        533.58 um            1,500.37 um          386.45 um            1,568.30 um
=========  ===================  ===================  ===================  ===================

The new wire is three to four times the old at both levels, most of it on Metal4 and Metal5,
because the held wiring leaves little room on Metal2 and Metal3 between the islands and the
logic that they join. The fill on Metal2 to Metal5 was redrawn around the new wires::

   eco: fill on Metal2, Metal3, Metal4, Metal5: 249 shapes taken out, 256 drawn again, 0 over partitions dropped
   eco: fill on Metal2, Metal3, Metal4, Metal5: 249 shapes taken out, 58 drawn again, 0 over partitions dropped

The first line is the partition's, the second the top's.

Masks
-----

``scripts/gds_base_xor.py`` compared every layer of each ECO GDS with the base GDS. Both
passed with no difference on any base layer (41 layers compared at the partition, 45 at the
top) and listed the same masks as changed::

   base-xor: metal and via masks that differ: Metal2 (10/0 10/22), Via1 (19/0), Via2 (29/0), Metal3 (30/0 30/22), Via3 (49/0), Metal4 (50/0 50/22), Via4 (66/0), Metal5 (67/0 67/22)
   base-xor: PASS, 45 layers compared in 190.7 s on 4 threads

Eight masks change, Metal2 to Metal5 and Via1 to Via4. Metal1, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are unchanged at both levels. The tables are in ``build/eco-trial/LEVEL/xor.txt``.

Checks
------

=======================================  ======================  ======================
check                                    dtl_corr                bislig_dtl
=======================================  ======================  ======================
equivalence to the patched RTL           EQUIVALENT (exit 0)     EQUIVALENT (exit 0)
base-layer XOR                           PASS                    PASS
DRC with the density rules               PASS, 862 rules, 845 s  PASS, 590 rules, 1,561 s
LVS                                      PASS, 10 items, 476 s   PASS, 12 items, 851 s
antenna rules                            PASS, 0 nets            PASS, 0 nets
timing, 8 checks                         PASS                    PASS
=======================================  ======================  ======================

The partition's DRC includes the kit's extra rules, and the top's leaves them out as its release
runs do (590 rules against 862). The equivalence proofs left the unused spares out of each netlist (88 cells at the partition,
307 at the top) and kept the used ones. As a check of the check, each ECO netlist was proved
against the unpatched RTL in ``build/eco-trial/LEVEL/equiv-unpatched``. The partition's ended
NOT-EQUIVALENT (exit 1). The top's ended INCONCLUSIVE (exit 2), because the ECO netlist has a
register that the unpatched RTL lacks, and neither passes.

The proofs against the unpatched RTL and the two faults below were run on the first trial, on
layout runs 27 and 28. The stage's own checks were seen to fail on bad input. A change that drove
``u_readout.capture_pending`` from a spare NAND stopped the patch step with ``eco: net
u_readout.capture_pending has 2 drivers``, and the judge of sign-off's report printed
``eco-trial: FAILED: lvs fail, antenna not run`` and exited 1 on a copy of the top's report
with LVS set to fail and the antenna check taken out.

The top's DRC and LVS need a passing run of the partition's own decks on its base GDS.
``build/eco-trial/signoff/dtl_corr-base`` (S81) passed DRC, with the kit's extra rules and the
density rules (840 s), and LVS (10 items, 565 s).

Timing
------

Sign-off's timing of the ECO layouts against that of the base layouts, worst setup and hold slack
in ns. The base columns are the release run's sign-off runs S77 and S78 of the same base layouts.

=================  =====================  =====================  =====================  =====================
mode, corner       dtl_corr base          dtl_corr ECO           bislig_dtl base        bislig_dtl ECO
=================  =====================  =====================  =====================  =====================
func, slow         +0.8530 / +0.1865      +0.8517 / +0.1864      +0.7033 / +0.2616      +0.7033 / +0.2616
func, fast         +2.2599 / +0.0560      +2.2589 / +0.0547      +2.8026 / +0.0928      +2.8102 / +0.0928
shift, slow        +17.4557 / +0.1864     +17.4519 / +0.1864     +1.2039 / +0.2616      +1.2029 / +0.2616
shift, fast        +18.2399 / +0.0560     +18.2389 / +0.0547     +4.9729 / +0.0929      +4.9728 / +0.0929
=================  =====================  =====================  =====================  =====================

The worst slack through the changed nets, below, lies well above each level's worst, so no worst
path runs through the change. The partition's worst hold at the fast corner lost 1.3 ps on a path
that runs through no changed net, and the cause was not traced further.

``flow/eco/eco_paths.tcl`` timed the worst setup and hold path through each changed net on
sign-off's netlist and parasitics of the ECO layout (``build/eco-trial/LEVEL/paths.txt``). The
worst of the new nets, those that the ECO created, at each mode and corner:

===========  ==============  ============  ==========  ===================================================
level        mode, corner    setup (ns)    hold (ns)   worst path
===========  ==============  ============  ==========  ===================================================
dtl_corr     func, slow      +4.7831       +0.6803     setup ``capture_bank`` to ``rd_valid``, hold
                                                       ``capture_pending`` to ``rd_valid``
dtl_corr     func, fast      +6.3973       +0.2277     the same
dtl_corr     shift, slow     +37.2632      +0.6804     the same
dtl_corr     shift, fast     +38.8772      +0.2277     the same
bislig_dtl   func, slow      +2.9777       +0.6183     setup ``u_apb.address[8]`` (``pclk``) to
                                                       ``u_regs.read_data[18]``, hold ``held_seen`` to
                                                       itself
bislig_dtl   func, fast      +5.8177       +0.2122     the same, setup from ``u_apb.address[6]``
bislig_dtl   shift, slow     +2.9776       +0.6183     as at the slow corner in ``func``
bislig_dtl   shift, fast     +5.8177       +0.2122     as at the fast corner in ``func``
===========  ==============  ============  ==========  ===================================================

The top's worst new setup path is a crossing from the APB side, bounded by the 7.52 ns maximum
delay of the qualified crossing, and has 2.98 ns left at the slow corner. Over every changed net,
old ones included, the worst hold is the new flop's scan output into ``spare_6_flop_0`` with
+0.1737 ns at the fast corner. ``net3278``, the reset leaf that now also resets ``held_seen``,
has no hold check in ``shift``, where the reset is held released, and +1.8922 ns of removal
margin in ``func`` at the slow corner and +0.7215 ns at the fast corner.

Simulation of the changes
-------------------------

``make eco-trial-sim`` (commit 52ceb63) simulates each change at the RTL with a directed
testbench in ``tests/eco_trial``, first on the patched sources, where it must pass, and then on
``rtl/``, where it must reach its own FAIL line with errors counted. The top's testbench holds
the APB slave and the register file with the top's reset synchronizers, so that every read
crosses from ``pclk`` to ``clk`` and back. It reads ``STATUS`` eight times, with new ``BANKS``
and ``CBANK`` fields before each read, and compares the whole word. The partition's testbench
drives the readout with a model of the two banks and sends seven reads, two of which see the
sweep take their bank before the output edge.

==============  =================================  ===============  ===============
level           what is checked                    patched sources  ``rtl/``
==============  =================================  ===============  ===============
``bislig_dtl``  the bit set by ``held``, kept      PASS, 8 checks   FAIL, 4 errors
                after it falls, cleared by a
                ``STATUS`` read, kept while
                ``held`` is high, and not cleared
                by a ``CTRL`` read
``dtl_corr``    ``rd_valid`` and the word of each  PASS, 48 checks  FAIL, 2 errors
                read, and no ``rd_valid`` when
                the sweep has taken the read's
                bank
==============  =================================  ===============  ===============

The sticky bit is seen only through ``STATUS``, so its first read after reset passes on
``rtl/`` too. The partition's bank model is behavioural, and the swap during a read is a case
that the design never makes (``doc/interface.rst``), so the full testbench could not
reach it. The word that a dropped read leaves in ``rd_data`` is not checked.

Not checked
-----------

The trial ran sign-off's decks, antennas and timing alone (``--only``), so the ECO layouts were
not simulated, and sign-off's own equivalence, structure, crossing and scan checks did not judge
them. The top's DRC, like its release runs, leaves out the kit's extra rules. The changes were
simulated at the RTL alone (above), and the ECO netlists are tied to that RTL by the
equivalence proofs.
