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
