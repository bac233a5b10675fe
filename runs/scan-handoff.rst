Scan description in the hand-off
================================

Sources: 519715e, with a clean working tree.

The hand-off of release 1.0 held the block's netlists but no description of its scan chains,
which the chip's test insertion needs. ``make handoff`` now writes ``bislig_dtl_scan.def``, a
DEF ``SCANCHAINS`` section of all 20 chains, and ``bislig_dtl_scan.txt``, their table of ports,
clock, edge, length and lockup latches (*Test* in the integration notes). The generator
(``scripts/scan_def.py``) takes the order from the stitch records and confirms every link in the
routed netlists. The check (``scripts/check_scan.py``, ``make check-scan``) reads no stitch
record. It traces each chain back from its ``scan_out`` bit through the netlists and fails on
any difference from the description.

Inputs
------

No layout was rebuilt. The routed netlists and stitch records of release 1.0 were copied from
the release build into ``build/`` under the paths that the Makefile expects, and their SHA-256
matches the release's own. ``make`` was told with ``-o`` to take the copied netlists as they
are, so no hand-off session ran.

====================================  ================  ================================
file                                  sha256            release file
====================================  ================  ================================
``build/handoff/bislig_dtl.v``        00065e0352fbecd6  ``handoff/bislig_dtl.v``
``build/handoff/dtl_corr.v``          75973e1f75095995  ``handoff/dtl_corr.v``
``build/bislig_dtl/scan_chains.txt``  96d4a329aa22b162  ``bislig_dtl/scan_chains.txt``
``build/dtl_corr/scan_chains.txt``    c36c56c35ea41889  ``dtl_corr/scan_chains.txt``
====================================  ================  ================================

The commands were, in this order::

    make -o build/handoff/bislig_dtl.v -o build/handoff/dtl_corr.v build/handoff/bislig_dtl_scan.def
    make -o build/handoff/bislig_dtl.v -o build/handoff/dtl_corr.v check-scan
    make -o build/handoff/bislig_dtl.v -o build/handoff/dtl_corr.v check-scan-swapped
    make check-scan-fixture

Results
-------

The generator wrote 20 chains with 15,432 elements, which are 15,372 flops and 60 lockup
latches. Chains 1 to 3 of each partition hold 5 latches each, and the top's chains hold none.

=========================  ============  ======  ===============
chains                     clock         flops   lockup latches
=========================  ============  ======  ===============
0, 4, 8, 12                clk rising    813     0
1, 2, 5, 6, 9, 10, 13, 14  clk rising    813     5
3, 7, 11, 15               clk rising    814     5
16                         clk rising    757     0
17                         clk rising    758     0
18                         clk rising    760     0
19                         pclk rising   85      0
=========================  ============  ======  ===============

These lengths are those of the shift simulation of the release (``make scan-sim-bislig_dtl``).
The hand-off grows from 21 files to 23:

==========================  ==========  ================
file                        bytes       sha256
==========================  ==========  ================
``bislig_dtl_scan.def``     1,435,524   363d074f16cc1fc9
``bislig_dtl_scan.txt``     1,308       97eb8d84f323b574
==========================  ==========  ================

The check traced the same 20 chains from the netlists and passed::

    check scan: 2 modules, 165302 instances
    check scan: traced 20 chains from scan_out
    check scan: chain chain_7: scan_in[7] to scan_out[7], clk rising, 814 flops, 5 lockup latches, matches
    check scan: chain chain_19: scan_in[19] to scan_out[19], pclk rising, 85 flops, 0 lockup latches, matches
    check scan: 15372 of 15372 scan flops are on a chain
    check scan: passed, 20 chains as described

``make check-scan-swapped`` swapped flops 100 and 101 of chain 7 in a copy of the description,
and the check failed on it with exit status 1::

    swap flops:   u_corr1/g_group\[13\].u_group.g_lag\[2\].u_lag.real_count\[4\]$_DFF_PN0_
    swap flops:   u_corr1/g_group\[13\].u_group.g_lag\[1\].u_lag.imaginary_count\[3\]$_DFF_PN0_
    check scan: differs: chain chain_7: element 101 is u_corr1/g_group[13].u_group.g_lag[1].u_lag.imaginary_count[3]$_DFF_PN0_ in the description, u_corr1/g_group[13].u_group.g_lag[2].u_lag.real_count[4]$_DFF_PN0_ in the netlist
    check scan: FAILED, 1 differences
    check-scan: build/handoff/work/scan_swapped.def fails, as it must

Element 101 is flop 100, because a lockup latch comes before it. On the hand-written netlist
of ``tests/scan`` (two chains, one through a partition with a clock gate and a lockup latch,
one through an inverter pair and a delay cell), ``make check-scan-fixture`` passed the good
description and failed the swapped one the same way. By hand, copies of the fixture's
description with a wrong clock, a wrong edge, a wrong scan input or a missing latch each failed
with exit status 1, a missing description failed with status 2, and a netlist whose last flop
took the inverted clock failed on a mixed clock edge.

========================  ============  ===========
target                    wall time     exit status
========================  ============  ===========
scan description          3.7 s         0
``check-scan``            5.9 s         0
``check-scan-swapped``    4.9 s         0
``check-scan-fixture``    1.0 s         0
========================  ============  ===========

The generator and the check each held at most 120 MB.

Not checked
-----------

* ``make handoff`` was not run to its end, because the views it would rebuild need the
  databases. The manifest code was run on the two new files alone and listed them.
  ``make ci`` was not run as a whole, only its new target ``check-scan-fixture``.
* No test tool has read the DEF file, because none is installed. Its syntax follows DEF 5.8,
  but that has not been confirmed by a reader.
* No scan test patterns exist, and capture was neither generated nor simulated. What the
  integration notes say of the SRAMs and resets in test mode comes from the RTL and the
  constraints, not from a simulation.
* The check works on the netlists written from the final databases, not on the databases
  themselves, and it takes each flop's active edge from the cell library.
