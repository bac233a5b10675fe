Top layout
==========

Sources: df2d4cb with uncommitted changes, among them the narrower outline of the top with
channels of 39.84 um.

The run
-------

``make final-bislig_dtl`` builds the partition's views first, then synthesizes the top against
them and takes it from its floorplan to GDS, with the partition's GDS merged in. The top's flow
steps took 78 s on 8 threads beside a sign-off run, 34 s of them in the clock tree step with
its two repairs.

=============================  ===================================================
figure                         value
=============================  ===================================================
die                            3924.00 x 1595.16 um
core                           3894.24 x 1572.48 um, 6,123,615 um2
utilization                    85% of the core with the partitions and SRAMs, and
                               the top's own cells over 29.8% of the free rows
scan chains                    16 to 18 of 757 to 760 flops on ``clk``, 19 of 85
                               flops on ``pclk``, no lockup latch; chains 0 to 15
                               pass through the partitions
clock tree                     511 buffers on ``clk`` and 15 on ``pclk``
hold buffers                   317
antenna diodes                 124 behind the input pins and 148 beside the gates
                               that the partitions drive
global route overflow          0
router violations              0
=============================  ===================================================

The partitions' clock pins are reached at 1.37 to 1.42 ns at the slow corner, and their views
add 1.46 ns of insertion to the first register. The tree delays the top's own registers on
``clk`` to 2.97 to 3.18 ns, a mean of 3.06 ns, about 0.2 ns after the partitions' registers.

Slack in functional mode, setup at the slow corner and hold at the fast one, from
``make timing-bislig_dtl``:

=================================  ==========  ==========  =========
stage                              WNS (ns)    TNS (ns)    hold (ns)
=================================  ==========  ==========  =========
placement, ideal clocks            0 (+0.40)   0           -0.22
clock tree, estimated wires        0 (+0.27)   0           +0.09
routed, extracted wires            0 (+0.44)   0           +0.09
sign-off, all modes and corners    +0.42201    0           +0.086808
=================================  ==========  ==========  =========

The worst path after routing is the read of delay memory bank 1 into
``u_datapath.u_delay.capture[1][18]`` (+0.44 ns). The next ones run from
``u_datapath.u_input.fb_q[1]`` into the gain multiplier's products and from
``u_readout.words`` into the discriminator's magnitudes (both +0.52 ns).

Problems met
------------

The strip's logic spilled into the first channel between partitions and overflowed its mouth,
which soft placement blockages over the channels cured (record Top channels). The reset
bypass that scan uses was not timed by the flow, and two scan inputs had no port buffer, which
a second setup repair with test mode high and a buffer at every scan input cured (record Top
reset bypass). A memory output came out over its capacitance limit and setup repair once took
out a port buffer, which a capacitance margin of 30% and port buffers kept out of the repairs'
reach cured (record Top capacitance).

On the former outline, with 40.32 um channels, the last global routes ended with one or two
gcell edges a track over the derated capacity. On the narrower outline they end with none.

Sign-off
--------

The whole run, with ``--record``, passed 29 checks, ``levels`` among them on the partition's
passing run, and failed one:

::

   FAIL  structure    5 of 6 items passed, 27 s
        fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
        paddr[0], paddr[1], penable, pprot[0], pprot[1] and 1 more
   PASS  lvs          12 of 12 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1445 s
   SIGNOFF FAIL bislig_dtl (not signed off): 29 passed; failed: structure; not applicable:
        frozen, rebuilt, faults, record

The failure lies in the RTL, whose APB slave does not read those inputs, and not in the layout.
Once the sign-off configuration listed them as allowed, with their reasons, a second whole run
on the same layout passed:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bislig_dtl: 31 passed; not applicable: frozen, rebuilt, faults

Both runs left out the kit's extra DRC rules. Its figures: 178.299 mW with each partition at
35.73 mW, a cell area of 365,411 um2 at the top and 1,488,890 um of signal wire.
