Bislig-DTL integration notes
============================

``bislig_dtl`` is a hard block of 3,943.20 x 1,598.94 um in IHP SG13G2. It
aligns the feedback receiver stream of one polarization to its transmit
reference and hands both to the predistortion estimator. You place two per
chip, one for each polarization. Each instance runs from the converter sample
clock at 133 MHz and has its own APB4 port at 50 MHz. The block contains its
three SRAMs and four correlator partitions, and you connect only its ports and
its supply. The behaviour is specified in :doc:`specification`, the ports and
registers in :doc:`interface`, and the floorplan and clocking in :doc:`plan`.

Each figure below names the run that measured it, as ``runs/README.rst``
lists the runs. The figures are those of release 1.4 (commit 017fef8).
Release 1.5 repairs the RTL and lays out every level again, and its layouts
were not measured for the figures of these notes; its own sign-off figures are
in ``runs/release-1.5.rst``. Release 1.4's
layouts were built twice by a ``make signoff`` from an empty build folder, at
1fdd8f9 and at 017fef8, and came out byte for byte the same, with the same
figures in sign-off (record *Release 1.4 runs*). The partition's sign-off
figures are cited from S77 and the top's from S78, and S88 and S89 of the
second run read the same. The release sign-off runs S95 and S96
(``--release``) pass on the same layouts with the same figures. Flat timing,
fill timing and the scan shift simulation ran on the same layouts in both
runs. The hand-off views, the standalone constraints and the trial
integration are those of the second run, which made the constraints again
with the corrected output budgets (*Trial integration*). The 128-lag
derivative has its own sign-off runs, S79 and S80, and S90 and S91. A figure
that this release did not measure again names the release that it comes
from.

Placing the block
-----------------

The port budgets assume that the converter interface lies across the die from
the west edge and that the estimator lies next to the east edge. Orient each
instance so that this holds. The two instances share nothing, and each takes
its own clock, resets, APB port and test ports.

=========  ==============================================  ======  =======
edge       ports                                           layer   count
=========  ==============================================  ======  =======
west       ``w_ref_*``, ``w_fb_*``                         Metal3  50
east       ``e_ref_*``, ``e_fb_*``                         Metal3  50
north      APB4, ``pclk``, ``presetn``                     Metal4  90
south      ``clk``, ``rst_n``, ``scan_en``, ``test_mode``  Metal4  44
           ``scan_in[19:0]``, ``scan_out[19:0]``
=========  ==============================================  ======  =======

The stream pins sit in the north part of the west and east edges, centred
145 um below the north edge. ``clk`` enters near the middle of the south edge
(x = 1,971.84 um), and the APB pins lie on the north edge east of the
coefficient SRAM. The block routes its signals up to TopMetal1 and its supply
on TopMetal2, so no chip-level wire can cross it.

Floorplan
---------

The four copies of the partition ``dtl_corr``, ``u_corr0`` to ``u_corr3``,
stand in R0 in a row along the south, with ``u_corr0`` at the west. Each is
946.08 x 1,224.72 um, with its lower edge at y = 26.46 um and its west edge at
x = 19.68, 1,005.60, 1,991.52 and 2,977.44 um. The three channels between them
are 39.84 um wide. The top's own logic lies in a strip along the north, and
its three SRAMs hang from the north edge of the core with their pins facing
south into the strip:

=====================================  ============  ============
SRAM                                   x             lower edge
=====================================  ============  ============
delay memory, even entries             414.72 um     1,450.63 um
delay memory, odd entries              1,137.60 um   1,450.63 um
coefficients                           1,860.48 um   1,468.82 um
=====================================  ============  ============

The strip follows the data flow from west to east. The streams enter at the
west edge, where the input registers and the gain multiplier sit. The
reference is written into the delay SRAMs, read back ``D`` cycles later and
interpolated under the coefficient SRAM. Both streams are then carried east to
the output registers at the east edge. The period controller, the readout,
the discriminator, the loop filters and the APB slave lie in the 1,471 um east
of the coefficient SRAM. The signs of both streams enter the lag chain at the
west edge of ``u_corr0`` and pass east through the four instances, so lag 0
lies at the west and lag 479 at the east. Each instance has a set of
transport registers just above it, which carry the broadcast and the readout
between the strip and its north pins.

The testbench measures these latencies at the block's ports:

=========================================  =====================  ============  =========
figure                                     limit                  measured      runs
=========================================  =====================  ============  =========
reference, west to east ports              9 cycles + ``D``       9 + ``D``     S77, S78
feedback, west to east ports               that of the reference  9             S77, S78
loop update after the last bank write      18 cycles              13            S77, S78
=========================================  =====================  ============  =========

Stages of the strip
~~~~~~~~~~~~~~~~~~~

Every stage of the strip closes in one cycle. The table gives the least slack
at the data pins of the registers of each stage, their scan inputs aside, in
functional mode, setup at the slow corner and hold at the fast one, from the
timing reports of the top's sign-off run S78. The edges of the streams are
counted from the sample's arrival at the west ports, and those of the readout
from the request ``q`` of the loop update (:doc:`plan`, *Loop update
schedule*).

====================  ========================================  ==========  =========
edge                  stage                                     setup (ns)  hold (ns)
====================  ========================================  ==========  =========
1                     input registers                           +1.036      +0.098
2                     delay SRAM write pins, bypass register    +1.783      +0.105
2 + ``D``             delay SRAM read address                   +0.703      +0.096
3 + ``D``             capture at the delay SRAM pins            +1.187      +0.155
4 + ``D``, 5 + ``D``  bank multiplexer, window, broadcast       +2.573      +0.195
6 + ``D``             eight products                            +1.032      +0.177
7 + ``D``             sum, round, saturate                      +1.059      +0.227
8 + ``D``             transport and chain input registers       +5.993      +0.137
9 + ``D``             east output registers                     +6.014      +0.111
9 + ``D``             east ports, 3.0 ns outside                +2.656      +0.209
2, 3                  gain multiplier (feedback)                +1.082      +0.215
4 to 8                transport registers (feedback)            +5.894      +0.099
``q``                 readout requests                          +2.003      +0.273
``q`` + 1, ``q`` + 6  transport registers above the instances   +3.357      +0.179
``q`` + 7             readout multiplexer                       +0.888      +0.243
after ``q`` + 7       discriminator and loop filters            +0.906      +0.159
====================  ========================================  ==========  =========

The least setup slack of the top, +0.703 ns, is the read address of delay
SRAM 0 (``A_ADDR[7]`` of ``u_datapath.u_delay.g_bank[0].u_sram.u_macro`` from
``u_loops.delay[25]``), which passes the subtraction of the delay from the
write pointer. The stages that only carry the streams east keep over 5 ns.

Crossings between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times each crossing only up to the partition's pins,
through the partition's timing view. Flat timing reads the routed netlists and
parasitics of both levels, here from the sign-off outputs of the release
run's ``make signoff`` (S77 and S78), and times every crossing from register to
register against the top's constraints. In functional mode, setup at the slow
corner and hold at the fast one, it reads:

=========================================  ==========  =========
crossing                                   setup (ns)  hold (ns)
=========================================  ==========  =========
lag chain between instances                +4.999      +0.539
lag chain from the interpolator            +3.493      +0.879
broadcast (``bc_*``)                       +5.426      +0.217
readout requests (``rd_en``, ``rd_addr``)  +4.306      +0.233
readout data (``rd_data``, ``rd_valid``)   +3.533      +0.281
reset (``rst_n``)                          +1.382      +0.776
test ports and sweep strap                 +1.080      +0.165
=========================================  ==========  =========

Every crossing closes in both modes at both corners. In ``shift`` both resets
are bounded to 7.52 ns from the pin, and with ``test_mode`` high the bypass
takes ``rst_n`` to every register of the copies. The top's sign-off stops at
each copy's pin, where the partition's view counts the copy's clock insertion
out of the reset's setup arc, although the bound ignores clock latency. It
reads +2.63 ns at ``u_corr0/rst_n`` (S78), while flat timing at the slow
corner reads +1.127 ns to the registers of ``u_corr0``. The reset reaches the
copy's input buffer at 3.38 ns and its registers at 6.17 ns::

   1    0.0188    0.0749    0.1428    3.3798 ^ u_corr0/input831/X (sg13g2_buf_2)
                  0.0988    0.0038    6.1691 ^ u_corr0/g_bank[0].u_bank.read_data[5]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                            7.5200    7.5200   max_delay
                           -0.2240    7.2960   library recovery time
                                      1.1270   slack (MET)

With the fill in the parasitics (fill timing) the same bound holds with
+1.041 ns. On the filled top of run 15 flat timing read -0.618 ns here, into
``u_corr1`` and ``u_corr2`` (the ``make signoff`` of S17), although that top's
sign-off read +0.73 ns at their pins. The top's layout flow has since bounded
its part of the bypass into the copies' reset pins by the period less a
setting that covers their clock insertion at the slow corner, 1.90 ns in
release 1.4 (:doc:`plan`, *Clocks, modes and resets*), and the top of release
1.4 is laid out with that bound. The tester therefore needs to leave only the
7.52 ns of the constraints between a change of ``rst_n`` in test mode and the
next clock edge.

Partition pins
--------------

One pin assignment and one abstract serve all four instances. Every signal pin
of the partition is registered inside it.

.. list-table::
   :header-rows: 1
   :widths: 12 72 16

   * - edge
     - pins
     - layer
   * - north
     - ``clk``, ``rst_n``, ``bc_*``, ``rd_en``, ``rd_addr[7:0]``,
       ``rd_data[31:0]``, ``rd_valid``
     - Metal4
   * - west
     - ``lag_in[2:0]``, halfway up the lag array
     - Metal3
   * - east
     - ``lag_out[2:0]``, at the height of ``lag_in``
     - Metal3
   * - south
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``sweep_rev`` at the west
       end, ``scan_out[3:0]`` at the east end
     - Metal4

The assignment holds in all four placed contexts because the instances are
the same abstract in the same orientation at the same height, so ``lag_out``
of one instance faces ``lag_in`` of the next across its channel. ``make
check-contexts`` proves this on the routed top (``runs/contexts.rst``). It
traces every pin of every instance through the top's buffers and inverters to
the register, port or tie cell at its far end, and compares the four
instances. On the top of release 1.4 all 67 signal pins of every instance are
on a net (the release run's ``make check-contexts``). ``clk``, ``rst_n``,
``scan_en`` and ``test_mode`` reach the same source in all four, and the other
pins differ only as the design intends:

=======================================  ============================================
pins                                     far end in ``u_corrN``
=======================================  ============================================
``bc_*``, ``rd_en``, ``rd_addr``         the transport registers ``g_link[N]``, bit
                                         for bit
``rd_data``, ``rd_valid``                the returning transport registers of
                                         ``g_link[N]``, bit for bit
``scan_in[b]``, ``scan_out[b]``          the top's ports ``scan_in[4N + b]`` and
                                         ``scan_out[4N + b]``
``lag_in``                               ``lag_out`` of ``u_corr(N-1)``, and in
                                         ``u_corr0`` the interpolator's
                                         ``chain_out`` register
``lag_out``                              ``lag_in`` of ``u_corr(N+1)``, and unloaded
                                         in ``u_corr3``
``sweep_rev``                            a tie cell, low in ``u_corr0`` and
                                         ``u_corr2`` and high in the others, as
                                         in the RTL
=======================================  ============================================

Port budgets
~~~~~~~~~~~~

A crossing between the levels closes when the parts of its path fit in the
period less the setup uncertainty, 7.30 ns in functional mode. The budgets of
the partition's ports (``signoff/dtl_corr.limits.toml``) give the partition's
parts, and ``flow/budgets.toml`` holds estimates of the top's parts and of
the skew. ``make budgets`` sums them and passes all 18 rows of both modes.
The measured sum of a crossing is 7.30 ns less its setup slack in flat timing,
which is the time that the path takes of the period, skew included. The
measured hold is the flat hold slack at the fast corner. Flat timing gives the
test ports as one group, so the three scan rows share its figures.

===============  =======================  ==========  ========  ===========  =============
crossing         worst ports              budget sum  measured  budget hold  measured hold
===============  =======================  ==========  ========  ===========  =============
lag chain        ``lag_out``, ``lag_in``  6.00        2.30      0.07         0.54
chain input      ``lag_in``               4.50        3.81      0.15         0.88
broadcast        ``bc_bank``              4.70        1.87      0.05         0.22
readout request  ``rd_addr``              4.70        2.99      0.05         0.23
readout data     ``rd_data``              4.10        3.77      0.05         0.28
reset            ``rst_n``                6.60        5.92      0.20         0.78
scan enable      ``scan_en``              7.10        6.22      0.20         0.17
scan input       ``scan_in``              7.20        6.22      0.02         0.17
scan output      ``scan_out``             7.20        6.22      0.02         0.17
===============  =======================  ==========  ========  ===========  =============

Every crossing takes less of the period than its budget sum, the readout data
by only 0.33 ns, and every measured hold margin is positive. It exceeds the
estimate on every row but the scan enable, where the group's figure belongs
to a scan input (``scan_in[7]`` into ``u_corr1``). The partition meets its
own side of every budget in S77. Its least setup slack at a port is the
recovery from ``rst_n`` (+1.016 ns), and its worst slack of all, +0.853 ns,
lies on a path inside it.

Clocks and resets
-----------------

=============  ===================================  ================================
port           requirement                          notes
=============  ===================================  ================================
``clk``        133 MHz (7.52 ns)                    from the converter sample clock
``pclk``       50 MHz (20 ns)                       asynchronous to ``clk``
``rst_n``      active low, asynchronous assertion   resets the ``clk`` domain
``presetn``    active low, asynchronous assertion   resets the APB slave
=============  ===================================  ================================

The block was timed with a setup uncertainty of 0.22 ns and a hold uncertainty
of 0.05 ns on both clocks. In scan shift both clocks run at 25 MHz (40 ns).
Each reset is released inside the block through a two-flop synchronizer of its
own clock, and you can release it at any point of the clock period. ``rst_n``
clears the east outputs at once; the rest of the main domain enters reset just
after the second ``clk`` edge after ``rst_n`` falls, all of it at that edge.
Assert both resets at power-up, and hold ``rst_n`` low for at least two
``clk`` edges there. Either can be asserted alone later, and ``rst_n`` again
only from the fourth ``clk`` edge after its last rise (specification, *Clocks,
edges and resets*). ``rst_n`` alone stops the streams and clears the loop
state and the counters, while the accumulator banks and the coefficient table
keep their contents. While the main domain is in reset, any APB access that
needs it ends with ``pslverr``. The reset pins are bounded to 7.52 ns from the
pin and have no hold requirement.

Clock balancing
~~~~~~~~~~~~~~~

The block's clock trees give the insertion below, from the pin to the mean of
the block's own registers, which is the point that the port budgets count
from, as sign-off run S78 measures it. Balance the chip's clock to the block's
pins with these figures.

========  =======  =======  =======
clock     slow     typical  fast
========  =======  =======  =======
``clk``   3.06 ns  1.95 ns  1.34 ns
``pclk``  0.30 ns  0.20 ns  0.14 ns
========  =======  =======  =======

At the slow corner the top's ``clk`` registers spread over 0.18 ns, and those
that face the ports lie within 0.112 ns of the mean, those of ``pclk`` within
0.004 ns (S78). Flat timing of the release layouts gives a mean of 3.001 ns at
the slow corner over the registers of both levels, with a spread of 0.238 ns,
and the means of the four copies lie within 17 ps of each other and 66 to
83 ps before the top's. The timing views give the insertion as clock tree path
arcs on ``clk`` and ``pclk``, which a timer counts only on a propagated clock.
Their arcs have not been compared with these figures.

Port timing
-----------

These are the specification's locked limits in
``signoff/bislig_dtl.limits.toml``. A budget is the time that the outside
takes, counted from the mean arrival of the clock at the block's own
registers. Balance the block's clock like that of any register group, and the
budgets stand as given. Every input is assumed to be driven by
``sg13g2_buf_4`` and every output to drive 10 fF. Sign-off run S78 meets
every budget in both modes. Its least output setup slack is +0.978 ns
(``scan_out[12]``, slow corner), its least output hold slack +0.209 ns
(``e_fb_q[1]``, fast corner) and its least input hold slack +0.098 ns
(``w_ref_valid``, fast corner).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - ports
     - clock
     - direction
     - ``func`` min, max
     - ``shift`` min, max
   * - ``w_*``
     - ``clk``
     - in
     - 0, 3.4 ns
     - 0, 10 ns
   * - ``e_*``
     - ``clk``
     - out
     - 0, 3.0 ns
     - 0, 10 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pprot``, ``pstrb``,
       ``pwdata``
     - ``pclk``
     - in
     - 0, 10 ns
     - 0, 10 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - out
     - 0, 10 ns
     - 0, 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``
     - ``clk``
     - in
     - 0, 3.0 ns
     - 0, 10 ns
   * - ``scan_out[18:0]``
     - ``clk``
     - out
     - 0, 3.0 ns
     - 0, 10 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - in, out
     - 0, 3.0 ns
     - 0, 10 ns

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supplies
are tied to ``VDD`` inside it. The supply pins are 26 TopMetal2 straps for
each net, 4.0 um wide and 60 um apart, which run west to east across the whole
block. Join them at their west and east ends from the chip grid,
because no metal lies above TopMetal2. Under them, the top's TopMetal1 straps
feed its rows, and the TopMetal1 supply pins of the partitions are joined from
TopMetal2.

The static drop is limited to 3% per rail inside the block, counted from its
TopMetal2 pins, of which 1.5% belongs to the top's grid and 1.5% to the
partition's. The two add, because a cell in a partition sees the drop of the
top's grid at the partition's pins as well as that of its own grid. Sign-off
measures these drops with every TopMetal2 strap pin fed:

=========  =======  =======  =====  ==============
level      ``VDD``  ``VSS``  limit  run
=========  =======  =======  =====  ==============
top        0.156%   0.068%   1.5%   S78
partition  0.063%   0.041%   1.5%   S77
block      0.219%   0.109%   3%     sum of the two
=========  =======  =======  =====  ==============

The limits hold no share for the chip grid, whose drop up to the block's pins
adds to the block's own. Measured, the block takes 0.219% of ``VDD`` and
0.109% of ``VSS``, so a chip that holds the drop from its bumps to any cell to
3% per rail has 2.78% and 2.89% left for its own grid, as long as it feeds
every strap pin. The SRAM part of these figures rests on the scalar power
values of the kit's SRAM Liberty, so it remains an estimate.

Plan the supply for an estimated 156.6 mW per block, which is within the
specification's limit of 160.7 mW (:doc:`specification`, *Power*). Sign-off
run S78 gives this figure at the typical corner on the testbench's workload,
with each partition counted at the 31.38 mW of S77, and 129.8 mW of it lies in
the SRAMs and partitions. Release 1.0's figure was 178.7 mW (S22), so a supply
planned from it is larger than needed.

Fill
----

The block is filled on every layer, so that its own area meets the kit's
density rules. Activ and GatPoly come from decap and fill cells in every gap of
the rows. Metal1 to TopMetal2 carry metal fill in the core of each
level, with the kit's spacings of 0.42 um to other shapes (MFil.c) and 0.8 um
between fill shapes on Metal1 to Metal5, and 3 um on TopMetal1 and TopMetal2
(TM1Fil.c, TM2Fil.c). The top's fill stays 11.34 um inside the block's edge,
where only its pins and the ends of its supply straps reach the edge.

Sign-off checks the kit's density rules on the GDS of each level, and both
pass. Every layer from Activ to TopMetal2 lies between 27.02% (GatPoly) and
53.78% (Metal5) of the partition's area in S77, and between 26.18%
(GatPoly) and 50.59% (Metal5) of the top's in S78.

For the chip this means:

* Add no fill inside the block's outline, and exclude its cell from the
  chip's fill run. The abstract obstructs every layer from Metal1 to TopMetal2
  over the whole block.
* Fill the chip's own area up to the block's edge with the kit's rules, which
  keep the fill 0.42 um from the block's pins on Metal3 and Metal4 and 3 um
  from the ends of its TopMetal2 straps.
* Check the density of the whole chip once the block is placed, because the
  kit's windows of 800 x 800 um straddle the block's edge.

Hand-off views
--------------

``make handoff`` writes the block's views to ``build/handoff`` from the layouts
of record: the final database of each level (``6_final.odb`` in the flow's
results folder) and the top's merged GDS. ``make LAGS=128 handoff`` writes the
128-lag derivative's views, under the same file names, to
``build/handoff_l128``, with every check of the released build's. In the
release run of release 1.4 its flat timing with these parasitics meets setup
by +0.616 ns at the slow corner in the functional mode, on the layouts of S79
and S80. In release 1.2 the same timing missed by 0.042 ns until the top's
setup ECO of commit 809578f (``runs/release-1.2.rst``). The hand-off takes about twenty minutes with the arc sweep over five
drivers, and ``make signoff`` runs it last, after the layouts have been
rebuilt and signed off. The views are built and never committed.
``build/handoff/MANIFEST`` lists every file with its size and SHA-256
checksum, under the commit that built it.
The figures below come from the views of release 1.4, which its second
release run built at commit 017fef8 from the layouts of S88 and S89, equal to
layout runs 27 and 32. The GDS is the top's ``final.gds`` (SHA-256
8ea09109c70a). The ``MANIFEST`` of both builds' hand-offs lists their files
under commit 017fef8. In the first release run, at 1fdd8f9, the functional
constraints of the 120-lag top failed their readback (*Trial integration*).
The views of
release 1.0 and of the layouts before the fill are recorded in *Hand-off
views* under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - files
     - source
   * - GDS
     - ``bislig_dtl.gds``
     - ``build/bislig_dtl/final.gds``, the top with the partition's GDS merged
       into each of the four copies
   * - abstract
     - ``bislig_dtl.lef``
     - the top's final database
   * - timing
     - ``bislig_dtl_slow.lib``, ``bislig_dtl_typ.lib``, ``bislig_dtl_fast.lib``
     - the flat top, from the netlists and parasitics below, corrected
       against it (*Timing views*)
   * - netlists
     - ``bislig_dtl.v``, ``dtl_corr.v``, and ``bislig_dtl.pg.v``,
       ``dtl_corr.pg.v`` with supply pins
     - the final database of each level
   * - parasitics
     - ``bislig_dtl_CORNER.spef``, ``dtl_corr_CORNER.spef`` for ``slow``,
       ``typ`` and ``fast``
     - an extraction of each final database at each corner
   * - constraints
     - ``bislig_dtl_func.sdc``, ``bislig_dtl_shift.sdc``
     - ``constraints/bislig_dtl.sdc``, written out by the timer
   * - scan
     - ``bislig_dtl_scan.def``, ``bislig_dtl_scan.txt``
     - the stitch records, confirmed in the routed netlists (*Scan
       description*)
   * - partition
     - ``dtl_corr.lef``, ``dtl_corr_slow.lib``, ``dtl_corr_typ.lib``,
       ``dtl_corr_fast.lib``
     - the abstract of ``build/dtl_corr/views``, and the partition's own
       timing views, written and corrected as the top's

The target fails when a session fails, when a view is missing or empty, and
when a check below does not pass. Set ``PNR_THREADS`` on the make line to
bound the threads of each session.

GDS and abstract
~~~~~~~~~~~~~~~~

The GDS is checked to hold exactly one top cell, ``bislig_dtl``, which places
the laid-out ``dtl_corr`` cell four times.

The abstract gives the block's size, its signal pins on the layers of the
table in *Placing the block*, and ``VDD`` and ``VSS`` as TopMetal2 pins, one
shape for each strap. Every metal layer from Metal1 to TopMetal2, and every
cut layer between them, is obstructed over the whole block, so you can route
nothing across it. Each pin has a hole in the obstruction of its layer, the
size of its shape grown by the layer's spacing, so that your router can reach
it. The hole of a supply strap runs on to the west and east edges of the
block, where you join the straps. The target fails if a signal pin does not
touch the block's edge or a supply pin is missing.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

The netlists hold every cell of the layout, physical cells and antenna diodes
included. Use the ``.pg.v`` files, which connect the supply pins of every
cell, for LVS at chip level, and the others for simulation and timing. The
top's netlist instantiates ``u_corr0`` to ``u_corr3`` and does not define
``dtl_corr``, so read ``dtl_corr.v`` or ``dtl_corr.pg.v`` with it.

Each level's parasitics are extracted from its routed database, metal fill
included, once for each corner. The typical file takes the kit's calibrated
rules (``IHP_rcx_patterns.rules``), which sign-off also uses. The slow and fast
files take the same rules scaled layer by layer by the mean ratio of the kit's
max and min rule files to its nominal one, and their capacitance lies at least
12% above or below nominal, as sign-off's does. Every file counts the cut
resistances of the technology LEF. The ``Parasitics`` part of ``MANIFEST``
gives the rules and factors behind each file.

======  ==============================  ===========  ==========  ==========
corner  rules                           coupling     fringe      resistance
======  ==============================  ===========  ==========  ==========
slow    calibrated, scaled to max       x1.12        x1.12-1.16  x1.17-1.36
typ     calibrated                      x1           x1          x1
fast    calibrated, scaled to min       x0.87-0.88   x0.85-0.88  x0.64-0.83
======  ==============================  ===========  ==========  ==========

The kit's own max, nominal and min rule files are not used as they stand. On
the layouts of release 1.1 they gave 2.3 to 2.8 times the capacitance of the
calibrated rules at the same corner, because their coupling at minimum spacing
is about four times the oxide's parallel-plate value. Against sign-off's
parasitics of the same layout, the files of release 1.4 carry 9 to 24% more
capacitance (``make handoff-timing`` in its release run), most of it from the
fill, which sign-off's extraction does not see. To time the block flat,
read the partition's file for each copy with ``read_spef -path``.

Timing views
~~~~~~~~~~~~

Each level has a Liberty view at each corner, read flat from the netlists and
parasitics above: the top with the partition's routed netlist under each copy,
the partition alone. Each corner is written in a session of its own, with that
corner's libraries alone, because with several corners loaded the fast view
gets the slow clock-to-output. The constraints are those of the layout flow,
with ``SIGNOFF_MODE`` unset and ``PORT_DRIVERS=0``, so no driving cell is
counted into the arcs. The clock tree's insertion is given as clock tree path
arcs on ``clk`` and ``pclk``, which count only on a propagated clock.

The views describe the functional mode. ``test_mode`` is a static pin: hold it
low for functional timing and high for scan, by case analysis, as both
standalone constraint files do. The top's view has no arcs from it. In scan
shift the resets reach every register through the bypass, which the views do
not model, so do not time ``rst_n`` and ``presetn`` in shift from the views.
Their shift bound of 7.52 ns from the pin is in ``bislig_dtl_shift.sdc`` and is
met inside the block at sign-off. Every other port times alike in both modes.

The timer's own model is not handed off as written. Where the constraints bound
an input with ``set_max_delay -ignore_clock_latency`` (``rst_n``, ``presetn``
and ``scan_en`` into the ``pclk`` registers), the model counts the clock's
insertion into the arc, which the block does not, and on inputs with long wires
its tables under-count a slow input edge. A cell that drives an input with a
long wire also sees the view's pin capacitance as one lumped load, where the
block's wire resistance shields part of it, so the data arrives later through
the view and its hold slack looks larger. Both the model and the flat block are
therefore timed at every data pin over input slews of 0.02 and 1.0 ns, with
the inputs driven by each buffer of the kit as well (``sg13g2_buf_1``,
``_2``, ``_4``, ``_8`` and ``_16``), clock slews of 0.02 and 1.0 ns and output
loads of 0.01 and 0.1 pF, and each
setup, recovery, hold and removal arc of the model that promises more slack
than the block anywhere in that sweep is lengthened by the largest difference.
In release 1.4 the largest corrections at the slow corner are 3.27 ns on
``rst_n`` to ``clk``, 0.51 ns on ``rst_n``, ``presetn`` and ``scan_en`` to
``pclk``, 98 ps on ``w_fb_i[0]`` at the top, and 7.2 ps on ``rd_addr[7]`` of
the partition, and on hold 133 ps at ``w_fb_i[0]`` and 12.1 ps at
``rd_addr[7]``.

On an output with a long port net the model's clock-to-output tables start at
the net's own capacitance and take their next load points from the driving
cell, so the first segment can span 0.31 pF of added load (``e_ref_i[6]`` of
the top at 128 lags), and its straight line read the block's delay 5.4 ps short
at 0.1 pF. Each such table therefore gets points at 0.03, 0.06, 0.12 and
0.2 pF above the net's own capacitance, inside that segment, from the flat
block's delay at those loads, the late arcs from its longest paths and the
early ones from its shortest.

The hold optimism of the uncorrected view at a long input wire does not
follow the driver's strength. At ``w_fb_i[0]`` of the top (0.301 pF at the
fast corner and 0.395 pF at the slow one in the views of release 1.4), the
largest hold differences of the uncorrected view against the block are, in ps:

======  ==========  ==========  ==========  ==========  ===========
corner  ``buf_1``   ``buf_2``   ``buf_4``   ``buf_8``   ``buf_16``
======  ==========  ==========  ==========  ==========  ===========
slow    128.6       132.7       129.2       90.7        63.5
typ     98.7        99.9        83.9        55.8        30.1
fast    74.8        70.9        49.7        30.8        16.7
======  ==========  ==========  ==========  ==========  ===========

On the layouts of release 1.1, views corrected for ``sg13g2_buf_4`` alone
were up to 4.9 ps optimistic at the fast corner when ``sg13g2_buf_2`` drove
that input, and 2.2 ps at the typical corner. On release 1.4's layouts such a
view would read 25.1 ps more hold slack than the block at the fast corner with
``sg13g2_buf_1`` as the driver. The correction now takes the largest
difference over the five drivers, so an input driven by any of them reads no
more hold slack through the view than in the block. Drive each data input
from one of these buffers or a cell of like strength. A driver outside this
set, a weaker one in particular, is not covered: if you use one at a ``w_*``
input, time hold there from the flat netlists.

``make handoff`` then compares every arc of each corrected view with the flat
block over the same sweep, in fresh sessions, and fails if any arc is more than
5 ps optimistic or is timed on one side only. A setup, hold, recovery or
removal time that grows, a late clock-to-output that grows and an early one
that shrinks are on the safe side. The figures below come from ``make handoff``
in release 1.4's release run, on the layouts of S77 and S78. The worst
differences, as the view's slack less the block's:

==========  ======  =====  ========  =====  ========  ======  =====
level       corner  setup  recovery  hold   removal   late    early
==========  ======  =====  ========  =====  ========  ======  =====
top         slow    +0.1   +0.0      +0.0   \-        +1.3    -0.2
top         typ     +0.1   +0.0      +0.0   \-        +2.2    -0.0
top         fast    +0.1   +0.0      +0.0   \-        +0.8    -0.0
partition   slow    +0.1   +0.0      +0.0   +0.0      +0.0    -0.1
partition   typ     +0.1   +0.0      +0.0   -0.0      +0.8    -0.0
partition   fast    +0.1   +0.1      +0.0   -0.0      +0.8    -0.1
==========  ======  =====  ========  =====  ========  ======  =====

All figures are in ps, over 25,116 arcs at 232 pins of the top and 7,336 arcs
at 66 pins of the partition, at each corner. ``late`` and ``early`` are the
clock-to-output times. Seven inputs of the top are timed on neither side
(``paddr[1:0]``, ``penable``, ``pprot[2:0]`` and ``test_mode``), since the RTL
does not read them or they are held by case analysis. The top's views of
release 1.0, compared in the same way, are up to 2.89 ns optimistic at the slow
corner on the recovery of ``rst_n``, with 224 to 236 arcs over the limit at
each corner (``make arcs-release-1.0``).

Constraints
~~~~~~~~~~~

For each mode, a session reads ``constraints/bislig_dtl.sdc`` on the routed
top, with the partitions by their own views at the slow and fast corners and
the extracted parasitics, and writes it out with ``write_sdc``. The written
file holds numbers and object names alone, with no Tcl and no call to the
sign-off command's ``sdc.tcl``. Each port budget is a ``set_input_delay`` or
``set_output_delay`` with a ``-reference_pin`` at the top's register nearest
the mean clock arrival, chosen when the file was written, and both clocks are
propagated. The reference registers belong to the top itself, so the file
also names only objects that exist when the partitions are read flat, but it
has been checked with the partitions' views alone.

``test_mode`` is a static pin. The timing views have no arcs from it, so each
file carries its case analysis, 0 in ``func`` and 1 in ``shift``, and your
chip constraints must hold it the same way.

A fresh session then reads the written file alone on the routed top, and
compares its worst setup slack at the slow corner and hold at the fast one
with the project's constraints. The target fails if the file is more generous
than the project's constraints by more than 0.1 ps, the rounding of the
compared figures, or stricter by more than the reconvergence credit that the
file leaves out, whose bound the file states in a comment (*Trial
integration*, below). A
failing file is moved to ``build/handoff/work`` so that the next call writes
it again, and ``make readback-test`` shows the comparison failing on written
records. On the release layouts the files read back as follows (second
release run of release 1.4):

=========  ==============================  ==============================
mode       worst setup slack (ns),         worst hold slack (ns),
           project's and standalone        project's and standalone
=========  ==============================  ==============================
``func``   +0.3487 and +0.2878             +0.0696 and +0.0696
``shift``  +0.9849 and +0.9849             +0.0696 and +0.0696
=========  ==============================  ==============================

The functional file is 60.9 ps stricter at the slow corner, within its bound
of 0.3253 ns, and the bound of hold is 0.1480 ns. These figures come from the
hand-off's slow and fast parasitics, which are extracted from the filled
layout. Sign-off extracts the layout without the fill and gives +0.703 ns and
+0.093 ns (S78). At 128 lags both modes read back equal: +0.6159 ns of setup
in ``func`` and +0.5592 ns in ``shift``, and +0.1031 ns of hold in both.

Test
----

The block's test insertion at chip level needs its scan chains, its test
protocol and its scan description. Every register of the block is a scan flop
(``sg13g2_sdfrbpq``, and ``sg13g2_sdfrbp_1`` in the spare islands), captures
on the rising edge of its clock and shifts through its ``SCD`` pin while
``scan_en`` is high. The 20 chains have been
stitched, timed in shift mode and simulated, but no scan test patterns exist,
because no ATPG tool is installed on the project's machine. No patterns have
been generated or simulated, and no fault coverage is known. A simulation of
the routed netlists shifts through all 20 chains at 40 ns with no wrong bit
(``make scan-sim-dtl_corr scan-sim-bislig_dtl``, part of ``make signoff``). It
holds the resets high and does not time them.

Test protocol
~~~~~~~~~~~~~

Two ports select the mode. Both are static during a test, and ``scan_en``
switches between shift and capture.

===========  ==============  ==============  ===============================================
mode         ``test_mode``   ``scan_en``     clocks
===========  ==============  ==============  ===============================================
function     0               0               ``clk`` at 133 MHz, ``pclk`` at 50 MHz
shift        1               1               ``clk`` and ``pclk`` at 25 MHz (40 ns)
capture      1               0               not timed as a mode of its own
===========  ==============  ==============  ===============================================

Shift is timed by sign-off in the ``shift`` mode of
``constraints/bislig_dtl.sdc``, which holds both ports high and runs both
clocks at 40 ns. Capture has no constraints of its own. Its register paths are
the functional ones, which ``func`` times at 133 MHz with ``test_mode`` low.

With ``test_mode`` high the block behaves as follows:

* Resets. Each reset synchronizer (``dtl_reset_sync``: ``u_apb_reset`` on
  ``pclk`` from ``presetn`` and ``u_main_view`` on ``pclk`` from ``rst_n``)
  and the main reset generator (``dtl_main_reset``: ``u_main_reset`` on ``clk``
  from ``rst_n``) pass the port straight to their outputs and bypass their
  stages. ``rst_n`` then reaches the ``clk``
  registers of the top and of the four partitions, and ``presetn`` the
  ``pclk`` registers, as an asynchronous clear, or at clock edges in the
  registers that drive the SRAM pins. You must hold both
  resets high while you shift and capture, or the chains are cleared. The
  stages of the synchronizers are scan flops of their own and lie in the
  chains.
* Clock gates. Each partition gates its counters with ``sg13g2_slgcp_1``
  cells, 120 at 120 lags and 256 at 128, whose test enable ``SCE`` is the
  group's sweep select or ``test_mode``. The gates are open while
  ``test_mode`` is high, and every gated register takes every ``clk`` pulse
  in shift and in capture. The top's one gate, ``u_main_reset.u_release_gate``,
  clocks the main reset's first release stage, with ``SCE`` on ``test_mode``.
* SRAMs. The three SRAMs of the top (the two delay memories and the
  coefficient memory) and the two bank SRAMs of each partition are not on
  scan, and test mode does not block them. Their clock pins take ``clk``
  ungated, and their enables, addresses and write data come from logic of
  the scan flops. Every shift and capture pulse can therefore read or write a
  word at an address set by the chain contents, so an SRAM's contents are
  lost after a scan test. The registers that take the SRAMs' read data (the
  banks' ``read_data``, and the ``capture`` registers of the delay and
  coefficient memories) capture unknown values. Your ATPG must treat the
  SRAMs as black boxes and mask those captures, unless it models the
  macros. Their BIST inputs are tied inactive inside the block.

Scan chains
~~~~~~~~~~~

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 each
pass through one partition: chain ``4N + b`` is chain ``b`` of ``u_corrN``.
Chains 16 to 19 lie in the top. A lockup latch (``sg13g2_dllrq_1``,
transparent while ``clk`` is low) sits wherever a partition chain passes from
one branch of the clock tree to another, and it adds no shift cycle. The
layouts of release 1.4 give these chains (the scan description and ``make
check-scan`` of its release run):

============================  ==========  ========  ======  ===============
chains                        clock       edge      flops   lockup latches
============================  ==========  ========  ======  ===============
0, 4, 8, 12                   ``clk``     rising    816     0
1, 5, 9, 13                   ``clk``     rising    817     1
2, 3, 6, 7, 10, 11, 14, 15    ``clk``     rising    817     0
16                            ``clk``     rising    777     0
17                            ``clk``     rising    777     0
18                            ``clk``     rising    779     0
19                            ``pclk``    rising    85      0
============================  ==========  ========  ======  ===============

The longest chain takes 817 shift cycles, which is 32.7 us at 25 MHz.

Scan description
~~~~~~~~~~~~~~~~

``make handoff`` writes two files of the scan description to
``build/handoff``, and the manifest lists both.

``bislig_dtl_scan.def`` is a DEF 5.8 file with a ``SCANCHAINS`` section and no
other content, which most test tools read directly or after merging it into
the chip's DEF. Each chain is named ``chain_i`` and has the following parts:

* ``+ PARTITION`` names the clock and its edge (``clk_rising``,
  ``pclk_rising``).
* ``+ START PIN`` and ``+ STOP PIN`` give the block's scan input and output.
* ``+ ORDERED`` lists every element from the scan input on. A flop enters by
  ``SCD`` and leaves by ``Q``. A lockup latch enters by ``D``, leaves by ``Q``
  and carries ``( BITS 0 )``, so that it does not count in the length.

Instance names are those of the flat block, with ``/`` between the partition
instance and the instance inside it (``u_corr1/g_group\[13\].u_group...``).
The brackets of the instance names are escaped as DEF requires. With the
hierarchical netlists of the hand-off, the part before ``/`` is the instance
in ``bislig_dtl.v`` and the rest the instance in ``dtl_corr.v``. The chains
are fixed in the layout, so every element is ``ORDERED``.

``bislig_dtl_scan.txt`` is a table with one row a chain and the columns
``chain``, ``scan_in``, ``scan_out``, ``clock``, ``edge``, ``length`` (flops)
and ``latches``.

The description is written from the routed netlists ``bislig_dtl.v`` and
``dtl_corr.v``. The stitch records of the layout flow
(``build/NAME/scan_chains.txt``) give the order, and every link is confirmed
in the netlists. ``make check-scan``, which ``make handoff`` and ``make
signoff`` run, then traces each chain in the netlists alone. It starts at
each ``scan_out`` bit and walks back through buffers, inverter pairs, lockup
latches and the partitions' ports to a scan input. It follows every clock pin
back through the clock tree and the clock gates to a port, and every scan
enable back to ``scan_en``. It fails unless the ports, clock, edge, length and
order of every chain match the description and every scan flop lies on
exactly one chain. ``make check-scan-swapped`` swaps two flops of chain 7 in a
copy of the description and requires the check to fail on it.

Trial integration
-----------------

``make trial-wrapper`` lays out and times a wrapper ``bislig_pair`` with two
copies of the block, from the files in ``build/handoff`` and the kit alone,
and ``make signoff`` runs it after ``make handoff``. You can read its scripts
in ``flow/wrapper`` as a worked example of the steps that your own floorplan
takes. The target fails when a step fails, when the DRC finds a marker that
it counts, when a view promises more slack than the flat block, and when a
port of the wrapper has negative slack on the side that its budget holds
exactly.

The copies ``u_pol0`` and ``u_pol1`` stand side by side in R0:

=================  ====================================================
item               value
=================  ====================================================
die                8,125.98 x 1,759.26 um
``u_pol0`` origin  (79.80, 80.16) um
``u_pol1`` origin  (4,102.98, 80.16) um
channel            79.98 um between the copies
ports              468, one for each signal pin of each copy
supply             TopMetal1 and TopMetal2 ring, TopMetal1 pair in the
                   channel, TopMetal2 straps over the block's straps
=================  ====================================================

Each origin lies on the Metal4 pitch (0.42 um) in x and the Metal3 pitch
(0.48 um) in y, so the edge pins stay on the wrapper's tracks. The channel
takes the east streams of ``u_pol0`` and the west streams of ``u_pol1`` to the
north edge of the die. A port is the pin's name with the prefix ``pol0_`` or
``pol1_`` (``pol1_w_ref_i[3]``). The clocks and resets are separate ports as
well, because the two copies share nothing and each copy's budgets then apply
to its own ports unchanged.

The wrapper's TopMetal2 straps are 4 um wide every 60 um, with VSS 29.34 um
and VDD 59.34 um above each origin, exactly over the block's strap pins. The
block's obstruction leaves only the minimum spacing of 2 um beside each strap,
and the router's grid generator draws no strap into such a hole. The wrapper
script therefore draws each strap pin again as a wire that runs 5 um past both
edges of the block, and it fails unless every shape of ``VDD`` and ``VSS`` is
connected.

In both release runs of release 1.4 the trial passed at both builds on that
release's views. In the second the DRC of the whole die took 36 minutes at
120 lags and 38 at 128 on four threads, and it listed AFil.g and the coefficient SRAM's off-grid pins,
which are described below, without counting them.

Checks
~~~~~~

===========  ===============================================================
step         pass condition
===========  ===============================================================
layout       no violation after detailed routing, both supplies connected
GDS          every one of the abstract's 286 pin shapes is drawn in the
             hand-off GDS, and the merged file has one top cell
DRC          no counted marker from the kit's main rules (``run_drc.py``
             without the extra rules) on the merged GDS of the whole die.
             Markers inside the kit's macros and the die's global Activ
             density (AFil.g) are listed and not counted
views        at every timed port, in both modes and at both corners, the
             view's setup and hold slack at the budget's own load is at most
             5 ps above the flat block's, the resets in ``shift`` apart
wrapper      no negative setup slack at the slow corner and no negative
             hold slack at the fast corner at any port, in both modes
===========  ===============================================================

On the views of release 1.4 the DRC of the whole die finds markers on two
rules. AFil.g fails because the wrapper draws no fill. The blocks carry 38.95%
Activ over their own area (S78), and with no fill outside them the die reaches
34.35% against the kit's minimum of 35%. Your chip must therefore carry Activ
fill outside the blocks, at least 5.5% of that area on this die. The
coefficient SRAM (``RM_IHPSG13_1P_256x48_c2_bm_bist``) gives 768 markers of
``metal1_pin_Offgrid``, from 192 Metal1 pin polygons off the 5 nm grid in the
kit's own GDS of the macro, and your DRC will show them as well. The target
lists both and does not count them: sign-off also takes the kit's macros as
black boxes, and the wrapper's fill is the chip's concern, not the block's.

The timing reads the Liberty views and the standalone constraints copied onto
each copy's ports. Every port is timed three times under the same
constraints:

* flat block, from ``bislig_dtl.v``, ``dtl_corr.v`` and both levels' SPEF of
  the corner;
* view, the wrapper without its own wires, so that each view pin sees exactly
  the driving cell and load of the budget;
* wrapper, with its wires extracted by ``IHP_rcx_patterns.rules`` at both
  corners.

The wrapper's wires only add load and delay, so a loss of slack between the
flat block and the wrapper is expected, and only the wrapper's own slack is
judged. The view against the flat block is a like-for-like comparison, and a
view that reports more slack than the block is optimistic, which your chip
timing cannot detect. The limit of 5 ps is that of the arc comparison in
*Timing views*. Because both sides read the same budgets, the comparison also
holds at the two corner and side pairs where the budgets themselves are not
exact. Six inputs (``paddr[1:0]``, ``penable``, ``pprot[2:0]``) have no
timing arcs because the RTL does not read them, ``scan_en`` and ``test_mode``
are held by case analysis, and the resets have no hold check. These ports are
untimed in all three, and every other port is compared, 224 for setup and 222
for hold in each copy.

On the views of release 1.4 the ranges in ``func``, as view less block and
wrapper less block, are (ps):

==============  ================  ================  ================  ================
ports           view, setup slow  wrapper, setup    view, hold fast   wrapper, hold
                                  slow                                fast
==============  ================  ================  ================  ================
``w_*``         -238.1 to -1.2    -320.9 to -1.8    -33.9 to -1.2     -33.6 to +38.1
``e_*``         -9.2 to -2.7      -217.4 to -25.0   -0.0 to +0.9      +10.5 to +75.9
APB inputs      -4.1 to +3.6      -3.7 to +4.2      -3.4 to -3.0      -4.8 to -4.1
APB outputs     -5.2 to -4.5      -52.2 to -48.2    +2.3              +17.2 to +18.2
``scan_in``     -26.4 to +3.8     -26.1 to +2.4     -3.3 to -1.2      -4.7 to -1.6
``scan_out``    -6.8 to -3.2      -47.4 to -31.6    -0.3 to +2.1      +11.0 to +14.7
resets          -238.2 to -236.8  -247.7 to -246.3  \-                \-
==============  ================  ================  ================  ================

``shift`` gives the same figures to 0.1 ps, apart from the resets below. The
least slack of the wrapper is +0.2470 ns (setup at the slow corner,
``pol1_scan_out[12]``) and +0.0127 ns (hold at the fast corner,
``pol1_e_fb_q[1]``). Both lie at outputs, whose budgets in the standalone
constraints leave out the reconvergence credit (up to 0.3253 ns of setup and
0.1480 ns of hold), so the block itself has more slack there. Beyond the view's own difference, the losses come from
the wrapper's wires. An ``e_*`` output drives the wire to its port on top of
the 10 fF load of the budget, and the longest wire of the channel runs 415.9
um.

The views of commit 2db232b failed the comparison at inputs with a large pin
capacitance. The standalone constraints drive every input from an ``sg13g2_buf_4``. In the view
that driver sees the pin capacitance as one lumped load, while in the block it
drives the net's RC tree, whose resistance shields part of the capacitance. At
``w_fb_i[0]`` (0.2885 pF) the driver takes 111.1 ps in the view and 49.9 ps in
the block at the fast corner, so the data arrives later through the view, and
the view reports 40.7 ps more hold slack and 89.9 ps less setup slack.
Nineteen ``w_*`` inputs and ``scan_in[3:0]`` exceed the limit at the fast
corner. At the slow corner 24 ``w_*`` inputs and ``scan_in[3:0]`` exceed it,
by up to 93.0 ps. The views are now corrected for it: the arc comparison of
*Timing views* drives the inputs from the same ``sg13g2_buf_4``, and the
generator lengthens each hold arc by the difference, up to 46 ps at the fast
corner and 100 ps at the slow one at ``w_fb_i[0]``. With the corrected views
every ``w_*`` input reads 1.2 to 2.9 ps less hold slack through the view than
in the block. Setup at the same ports is pessimistic and safe. The views
of release 1.2 take the largest difference over five buffers (*Timing views*),
which lengthens the hold arcs at ``w_fb_i[0]`` by up to 4.9 ps more at the fast
corner, and ``make signoff`` times the trial on them.

In ``func`` the views give the resets 237 to 238 ps less slack than the
block at the slow corner, and 138 to 139 ps less at the fast one. This is on
the safe side.

Shift-mode timing of the resets from the views is not valid. The views are
written with ``test_mode`` low, so they have no path through the reset bypass,
which in ``shift`` takes ``rst_n`` and ``presetn`` straight to the registers'
asynchronous clears. At the slow corner the flat block gives ``rst_n`` +0.6758
ns and the view +5.4204 ns, and ``presetn`` +6.2176 ns against +6.8134 ns. The
target reports these four rows apart, with the block's, the view's and the
wrapper's slack, and does not judge them. For the resets in scan shift, use
the bound of ``bislig_dtl_shift.sdc`` instead (``set_max_delay 7.52
-ignore_clock_latency`` from both reset ports), which sign-off meets inside
the block. The flat block meets it with +0.6758 ns at the slow corner.

The standalone files give each port budget relative to the clock's edge at the
port. Each budget is moved by the clock's arrival at the reference register of
the project's constraints as the timer takes it there: setup at the slow
corner and hold at the fast one, the launching arrival at an input (late on
``-max`` rows, early on ``-min`` rows) and the capturing arrival at an output
(early on ``-max`` rows, late on ``-min`` rows). Inputs gain the arrival and
outputs lose it. The timer's reconvergence credit between the reference
register and the block's own register is then lost, so the files are stricter
than the project's constraints by at most the clock's late-to-early spread at
the reference register, which each file states in its comment line
``# reconvergence credit left out``. The hand-offs of releases 1.1 to 1.3, and
release 1.4's first hand-off, moved the output budgets by the launching
arrival, which made them too generous by that spread less the credit (0.26 ns
for setup at ``scan_out[12]`` of the 120-lag top); the 120-lag functional file
failed its readback by 0.076 ns in release 1.4's first release run, and files
from those hand-offs should not be used. At the other two corners the budgets of
inputs are pessimistic by the spread of the clock's insertion between the
corners. At the slow corner the flat block then reads -1.3476 ns of hold slack
at ``w_ref_valid`` and the wrapper -1.3554 ns, in both modes. Time hold at the
fast corner.

Spare cells
-----------

Each level holds islands of spare cells in its base layers, so that a change
of function after this release can be made in the metal and via layers
alone. Every island has the same 17 cells: two scan flops
(``sg13g2_sdfrbp_1``), two NAND2, two NOR2, two inverters, a MUX2, an XOR2, an
A21OI, an O21AI and a BUF_4, with three ``sg13g2_tielo`` and one
``sg13g2_tiehi`` that hold every input. The plan's section "Spare cells"
gives the mix, the area and how the count and the sites were derived.

All cells of an island are fixed. Its gates and ties are don't-touch, and its
flops sit on the free-running branch of ``clk`` with their scan pins in the
chains, so they appear in the scan description like any other flop. No
island is on ``pclk``. Island ``i`` names its cells ``spare_i_<cell>``
(``spare_4_flop_1``, ``spare_4_o21ai``) and its tie nets ``spare_i_low_0`` to
``spare_i_low_2`` and ``spare_i_high``. The tables below give each island's
lower-left corner in the level's own coordinates, its clock and its tie nets,
read from the routed layouts by ``make doc-islands``. In the top, the
partition's islands stand at the same place in every copy.

.. include:: spare_islands.rst

Metal-only ECO
--------------

A change of function on a released layout is made on these spares by the ECO
stage. It starts from a level's routed and filled database and changes only
the metal and via layers, so the base masks of the release stay as they are.
You describe the change in a Tcl file of connections, written by hand from the
routed netlist (``build/LEVEL/final.def``), because gate and net names of the
layout differ from those of the RTL. Two commands are available in it:

=================================  =========================================================
command                            effect
=================================  =========================================================
``eco_connect INST PIN NET``       moves the pin to the net, which is created if it is new
``eco_rename SPARE NAME``          gives a taken spare flop the name of the register that it
                                   stands for, so that equivalence pairs it with the RTL
=================================  =========================================================

The stage runs in four steps, each in a router session of its own:

#. The change is applied to ``6_final.odb``. A spare that gets a pin moved
   loses its don't-touch and its pin is taken off its tie net. The step stops
   if a cell was added or removed, if a changed net has no driver or more than
   one, or if a gate's output is left without a load. The wires of every
   changed net are taken out.
#. The changed nets are routed alone, in a scratch session that reads the
   patched DEF. Every other net is held as special wiring and the fill is set
   aside, so that the router moves no neighbour and no clock trunk. Antenna
   repair uses layer jumps only. A diode or any other new cell stops the
   step.
#. The new wiring is laid into the patched database. A fill shape that lies
   within its layer's fill spacing of a new wire is taken out, and that layer
   alone is filled again over the area of the shape. The base layers and all
   other fill are kept, and new fill over a partition is dropped. The step
   checks the antenna rules on the changed nets again.
#. The flow writes its final report and the GDS as the flow variant ``eco``.

The layout is then held to four checks, and every one must pass:

* Equivalence of the ECO netlist to the patched RTL, with the unused spares
  left out of the netlist.
* An XOR of every base layer against the release's GDS, which must find no
  difference. The metal and via masks that differ are listed.
* Sign-off's DRC with the density rules, LVS, the antenna rules and timing in
  both modes.
* The worst setup and hold slack through each changed net, in ``func`` and
  ``shift`` at the slow and fast corners.

``make eco-trial`` runs the stage and its checks on both levels of the
120-lag build, with a change at each level that the RTL does not take. It
needs the layouts and the partition's views of ``make final views``, and it
never starts a layout stage of ``build/``. Its change files name nets and
instances of release 1.4's layouts, so it runs at commit 9411835, and neither
``make signoff`` nor continuous integration runs it. The files of the trial are in
``flow/eco/trial``:

======================  ===============================================================
file                    content
======================  ===============================================================
``LEVEL.patch``         the RTL change, applied to a copy of ``rtl/`` in the trial's folder
``LEVEL.tcl``           the same change as connections of spare cells
``LEVEL.toml``          sign-off of the ECO layout
======================  ===============================================================

The partition's change qualifies ``rd_valid``, which is set only when the
captured bank differs from the sweep's. The top's change adds a sticky bit 18
to ``STATUS``, set by a hold and cleared by a read of ``STATUS``. The trial
writes everything into ``build/eco-trial``. The ECO layout of each level is
``LEVEL/final.gds``, sign-off's runs are in ``signoff/``, and the slack through
the changed nets is in ``LEVEL/paths.txt``. The top takes the partition's
release GDS, so its sign-off needs a DRC and LVS run of the partition on that
GDS, which the trial runs first (``signoff/dtl_corr-base``). The figures of
the trial are in the record *Metal-only ECO trial*.

Software bring-up
-----------------

All accesses are 32-bit writes with ``pstrb`` = 4'b1111 or 32-bit reads. A
pass takes 240 cycles (1.8 us), and a period is ``PERIOD.M`` passes.

#. Assert ``rst_n`` and ``presetn``, start both clocks and release both
   resets after at least two ``clk`` edges.
#. Read ``ID`` (0x000). It returns 0x0004_0078, that is 4 partitions of 120
   lags. This read does not need the main domain.
#. Load the coefficient table. For each phase ``p`` from 0 to 255, write taps
   0 and 1 to 0x800 + 8p (bits 11:0 and 27:16) and then taps 2 and 3 to
   0x804 + 8p. The second write stores the word. The table has no reset, so
   load it after every power-up.
#. Write ``PERIOD`` with the number of passes in a period, and write
   ``LOOPCFG`` and ``GAIN`` if the reset values (``KP`` 2, ``KI`` 8, ``KG`` 4,
   gain 1.0) do not suit.
#. Write ``CTRL`` = 0x1 to enable the streams. Then write ``DELAY`` with
   ``MU`` = 0 and any ``D``, for example the expected delay.
#. Acquire in hold mode. Wait at least 4 us after the ``DELAY`` write, read
   ``STATUS.BANKS``, and wait until it has advanced by two. Then write
   ``CTRL`` = 0x9 (``EN`` and ``HOLD``) and poll ``STATUS.HELD`` until it
   reads 1. The held bank then holds a whole period taken with the new
   ``DELAY``.
#. Read the lags. Write ``LAGIDX`` = 0 and read ``LAGDATA`` 960 times. The
   reads return the real and then the imaginary part of lags 0 to 479, because
   each read advances ``LAGIDX`` by one word. The lag with the largest
   magnitude is the integer delay between the streams, whatever ``D`` was
   written, so one acquisition covers delays of 0 to 479 samples.
#. Track. Write ``DELAY`` with the peak lag as ``D`` and ``MU`` = 0, then
   write ``CTRL`` = 0x7 (``EN``, ``DLOOP`` and ``GLOOP``). The loops update at
   every bank swap and skip the banks that still hold samples from before a
   change.
   ``LOOPSTAT.UPDATES`` and ``LOOPSTAT.SKIPPED`` count both, and ``DELAY`` and
   ``GAIN`` read back the values in use. The delay loop keeps ``D`` within 1
   and 478.

A software write of ``DELAY`` or ``GAIN`` on the edge of a loop update wins
over the loop's result.

Open items
----------

The items below remain open for integration.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - effect on integration
   * - scan
     - the chains are stitched, timed, simulated and described in
       ``bislig_dtl_scan.def``, but no test patterns and no fault coverage
       exist, because no ATPG tool is installed on the project's machine
   * - IR drop
     - the top's figure assumes every TopMetal2 strap pin fed, and the chip's
       own bumps are not known here. The SRAM part of the drop rests on the
       kit's scalar power values.
   * - port budgets of the standalone constraints
     - the files leave out the timer's reconvergence credit at the reference
       registers, so they are stricter than the project's constraints by up to
       the bound that each file states (*Trial integration*)
   * - timing views in scan shift
     - the views describe the functional mode and do not model the reset
       bypass, so time ``rst_n`` and ``presetn`` in shift with the bound of
       ``bislig_dtl_shift.sdc``
