Top channels
============

Sources: 1c0c6b0 with uncommitted changes for the first layout and 48e6660 with the same
changes for the second, which added the blockages. The commit between them changed only the
reference model and test cases.

Cause
-----

The first global route of ``bislig_dtl`` ended one track over the adjusted capacity of
Metal2, on one gcell edge at (964.8, 1238.4) to (972.0, 1245.6) um. That edge is the mouth of
the 40 um channel between ``u_corr0`` and ``u_corr1``, just below the strip. The layout picture
showed why: global placement had let the interpolator's logic spill down that channel, and
249 cells stood in it, most of them gates and 21 flops of ``u_datapath``. Every vertical wire
between the strip and those cells, and the chain into ``u_corr1``, passed the mouth.

From the congestion report of the first run::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          116362         21086           18.12%             0 /  1 /  1

Fix
---

``flow/bislig_dtl/floorplan.tcl`` puts a soft placement blockage over each of the three
channels, between the partitions' keep-outs and up to their north edge. Global placement then
keeps the strip's logic out of the channels, while buffers, diodes and the port cells can
still be legalized there. The channels now hold 123 cells, all of them port cells, buffers,
clock buffers and antenna diodes.

The strip's logic packs tighter, and setup after the tree lost 0.52 ns. After routing the
worst path, from ``u_datapath.u_input.fb_i[1]`` into the gain multiplier's products, still
meets setup by 0.21 ns.

Results
-------

==========================================  ==============  ===============
figure                                      free channels   soft blockages
==========================================  ==============  ===============
cells in the three channels                 338             123
overflow after global routing (tracks)      1               0
global route wire length (um)               1,866,127       1,940,354
setup slack after the tree, slow (ns)       +0.65           +0.13
hold slack after the tree, fast (ns)        +0.10           +0.10
setup slack after routing, slow (ns)        not routed      +0.21
router violations                           not routed      0
==========================================  ==============  ===============

The single overflowing edge had free tracks left, so the first layout would likely have
routed too. It was not routed, to keep detailed routing for layouts without overflow.
