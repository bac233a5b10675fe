Partition layout
================

Sources: 3685ffd with uncommitted changes for the layout, which later runs on 1beb512 and
df2d4cb with the same changes reproduced byte for byte. The passing sign-off run was made on
df2d4cb. The commits between them changed only test cases.

The run
-------

``make final-dtl_corr`` takes ``dtl_corr`` from its floorplan to GDS, and ``make views``
writes its abstract and its Liberty views from the routed database. The flow's steps took 27 s
on 8 threads on a quiet machine (69 s beside a sign-off run), the views 9 s, and a whole
sign-off run 48 minutes, most of it in the extra DRC rules.

=============================  ===============================================
figure                         value
=============================  ===============================================
die                            941.28 x 1220.94 um
core                           931.68 x 1213.38 um, 1,130,482 um2
utilization                    50% (cells and the two SRAMs over the core)
scan chains                    4 of 813 to 814 flops on ``clk``, 15 lockup latches
clock tree                     761 cells, latency 1.51 to 1.60 ns at the slow corner
hold buffers                   125
antenna diodes                 27, one behind each input pin
global route overflow          0
router violations              0
=============================  ===============================================

Slack in functional mode, setup at the slow corner and hold at the fast one, from
``make timing-dtl_corr``:

=================================  =========  =========  =========
stage                              WNS (ns)   TNS (ns)   hold (ns)
=================================  =========  =========  =========
placement, ideal clocks            0 (+0.38)  0          -0.23
clock tree, estimated wires        0 (+0.77)  0          +0.10
routed, extracted wires            0 (+0.97)  0          +0.07
sign-off, all modes and corners    +0.95387   0          +0.054602
=================================  =========  =========  =========

The worst setup paths after routing run from ``rst_n`` to the lag counters' resets (+0.98 ns,
against the port's budget of 3.0 ns) and through the sweep's read-add-write adder, from
``u_sweep.capture_first`` to ``u_sweep.write_data`` (+1.11 ns). The least hold slack at the
fast corner, +0.07 ns, is on the sweep's write data into the SRAMs and on ``rd_addr`` into the
readout's address register.

Problems met
------------

The router's abstract blocked every layer over the whole die, pins included, so the top's
router could reach no pin. ``flow/scripts/write_views.tcl`` now cuts a hole around each pin,
its shape grown by the layer's spacing, and keeps the rest of each layer closed.

The first timing report of the routed partition read -0.18 ns of hold at the SRAM addresses.
The extraction had never reached the timer, so the report saw no wires. The report now writes
the extraction as SPEF and reads it back, and the hold slack is +0.07 ns.

The gate-level proof of the stitched netlist took each lockup latch for a control hazard with
no partner in the RTL. The netlist for that proof now bridges the latches, whose outputs feed
only scan inputs, and the proof passes with ``scan_en`` held at 0.

Sign-off
--------

The first whole run failed only on rows of ``signoff/pending`` under which nothing failed any
more. The second, with ``--record``, wrote the figures to ``runs/signoff.csv`` and failed only
on the pending row for mutants, because the testbench by then caught enough of them. The third run, on the
same layout, passed:

::

   PASS  drc          3 of 3 items passed, 2952 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dtl_corr: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its figures: setup slack +0.95387 ns, hold slack +0.054602 ns, 35.733 mW, a cell area of
378,130 um2 and 789,050 um of signal wire.
