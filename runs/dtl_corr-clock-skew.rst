Partition clock tree
====================

Sources: 71e4a3b with uncommitted changes (the staged flow, scan stitching and the repair
after the tree).

Cause
-----

The first clock tree of ``dtl_corr`` was built with ``CTS_CLUSTER_SIZE = 8`` and
``CTS_BUF_DISTANCE = 160`` and nothing else. The tree builder then spent skew on the data
paths: register latencies ran from 0.87 to 1.60 ns, a skew of 0.74 ns, behind 832 clock
buffers. Setup was met by 0.79 ns, but the registers at the ports no longer sat near one mean
arrival. The port budgets of the partition count from that mean, and the top sees each port
through the partition's timing view, so a spread of this size would reach the top's budgets
as hold misses on the lag chain and the readout.

Fix
---

The tree now has a bound of 0.15 ns on its skew, 2% of the 7.52 ns period. The bound is an
option of the router's own tree builder, so it is kept in the tools' make include
(``PNR_CTS_ARGS``) and added to ``CTS_ARGS`` in ``flow/LEVEL/cts.mk``. Latencies then ran from
1.51 to 1.60 ns. The tree is deeper at its short end and 132 buffers smaller, and the slack
hardly moved.

From ``flow_cts.log`` of the second run::

   [INFO CTS-0018]     Created 700 clock buffers.
   [INFO CTS-0102]  Path depth 14 - 18

From ``make timing-dtl_corr TIMING_STAGE=4_cts`` (functional mode, estimated wires)::

   worst slack max 0.76      (slow corner)
   worst slack min 0.10      (fast corner)

Results
-------

=======================================  ===============  ===============
figure after the tree                    unbounded        bound 0.15 ns
=======================================  ===============  ===============
register latency, slow corner (ns)       0.87 to 1.60     1.51 to 1.60
skew (ns)                                0.74             0.09
clock buffers                            832              700
path depth (cells)                       12 to 19         14 to 18
setup slack, slow corner (ns)            +0.79            +0.76
TNS, slow corner (ns)                    0                0
hold slack, fast corner (ns)             +0.09            +0.10
=======================================  ===============  ===============

The same bound serves the top. The whole sign-off run of the partition then passed its
``clocks`` check. The long insertion of 1.5 ns was left as it is, and the top's tree balances
its own registers against it, as the record Top layout shows.
