Release 1.0
===========

Release 1.0 is commit 72b1829. Its layouts are run 14 (partition, ``final.gds`` a13eaf63943e)
and run 16 (top, ``final.gds`` a3154d1323ac). A first candidate at commit 5238544 failed the
project's flat timing and was not released.

First candidate, 5238544
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 5238544 with an empty build
folder. It rebuilt layouts 14 and 15 byte for byte and ended in SIGNOFF PASS at the partition
(S18) and at the top (S17). The port budgets, the four-state reset check, the floorplan checks,
the equivalence proof of both routed netlists and the scan shift simulation through all 20
chains passed after them. Flat timing then failed in ``shift`` mode at the slow corner, after
78 minutes::

   every path, setup -0.6181: rst_n -> u_corr2/g_group[3].u_group.swept[0]$_DFF_PN0_/RESET_B
   flat timing: FAIL: setup fails by 0.6181 ns

In test mode the reset runs from ``rst_n`` through the bypass into every reset pin, bounded to
7.52 ns from the port with clock latency ignored. The top's test-mode repair saw this path
through the partitions' views, which count the partitions' 1.60 ns of clock insertion out of
the reset pin's setup arc, so it left the top's part of the path at 5.12 ns where 4.50 ns was
the most that the partitions' own reset trees left it. The same path had +0.489 ns on run 13.
The refilled top was placed afresh, and its bypass multiplexer landed 1.4 mm north and 0.9 mm
east of the port.

In the same clone, ``signoff run signoff/dtl_corr.toml --release`` passed (S19, 32 minutes),
``make handoff`` wrote all 21 views, and ``make fill-timing`` failed on the same flat path
(-0.708 ns with the fill). The top's ``--release`` run (S20) was stopped after nine minutes,
once the cause was known.

Commit 72b1829 bounds the bypass into the partitions' reset pins by the period less their clock
insertion in the top's test-mode repair. The top's layout was rebuilt as run 16 in three
minutes, and flat timing on it, with the flow's own extraction of the top and S16's parasitics
of the partition, gave +0.393 ns in ``shift`` at the slow corner and +0.480 ns in ``func``.

Release run, 72b1829
--------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 72b1829 with an empty build
folder and ended with exit 0 after 88 minutes. It rebuilt the partition of run 14 and the top
of run 16 byte for byte (``final.gds`` a13eaf63943e and a3154d1323ac, the same as the build
that was checked by hand), and sign-off passed at both levels:

==========  ==================  ==========  =========  =======  =====  ===  ===  =======
run         level               setup, ns   hold, ns   IR drop  power  DRC  LVS  verdict
==========  ==================  ==========  =========  =======  =====  ===  ===  =======
S21         dtl_corr            +0.953868   +0.054602  0.058%   35.8   0    10   PASS
S22         bislig_dtl          +0.40925    +0.071097  0.134%   178.7  0    12   PASS
==========  ==================  ==========  =========  =======  =====  ===  ===  =======

Setup is at the slow corner in ``func``, hold at the fast corner, power in mW at the typical
corner, and LVS gives the items that passed. DRC ran with the density rules at both levels and
with the kit's extra rules at the partition. Every check of the project after them passed::

   budgets: 18 passed, 0 failed
   RESET CHECK PASS
   check floorplan: dtl_corr PASS (0 misses)
   check floorplan: bislig_dtl PASS (0 misses)
   contexts: PASS, 67 pins alike in 4 contexts apart from the allowed differences
   equiv: EQUIVALENT (exit 0) ... (both levels)
   SCAN SIM PASS (both levels)
   flat timing: PASS in mode func at slow_1p08V_125C
   flat timing: PASS in mode func at fast_1p32V_m40C
   flat timing: PASS in mode shift at slow_1p08V_125C
   flat timing: PASS in mode shift at fast_1p32V_m40C

Flat timing across both levels, from sign-off's parasitics:

==============  ==========  =========  =====================================================
mode, corner    setup, ns   hold, ns   worst setup path
==============  ==========  =========  =====================================================
func, slow      +0.4076     +0.1839    the top's delay SRAM read data into its capture
func, fast      +2.9838     +0.0547    \-
shift, slow     +0.2618     +0.1839    ``rst_n`` through the bypass into ``u_corr0``
shift, fast     +4.4169     +0.0548    \-
==============  ==========  =========  =====================================================

The fill timing and the hand-off views followed (record *Fill and density*, record *Hand-off
views*). The standalone constraints read back to the same worst slack: +0.4084 ns setup and
+0.1020 ns hold in ``func``, +0.8457 ns and +0.1020 ns in ``shift``. ``make handoff`` wrote 21
files. Its manifest names the commit as ``72b182990e3c`` "with uncommitted changes", since
``--record`` had rewritten ``runs/signoff.csv`` in the clone. That file is committed after the
release with the figures that these runs wrote.

In the same clone, ``signoff run signoff/dtl_corr.toml --release`` passed (S23, 32 minutes),
with 29 of 30 mutants caught: the partition's ``sweep_index`` reset counted as a survivor this
time, where S21 had set it aside (record *Mutant survivors*). The top's release run passed too (S24, 66 minutes,
run beside S23 and the end of the ``make signoff``), with its record check comparing all 23
figures against the file that S22 had written. As sign-off does at a release above 10,000
cells, S24 left out the kit's extra rules. They were run by hand on the same GDS (record *Extra
DRC rules at the top*).
