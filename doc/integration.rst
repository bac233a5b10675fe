Bislig-DTL integration notes
============================

``bislig_dtl`` is a hard block of 3,924.00 x 1,595.16 um in IHP SG13G2. It
aligns the feedback receiver stream of one polarization to its transmit
reference and hands both to the predistortion estimator. You place two per
chip, one for each polarization. Each instance runs from the converter sample
clock at 133 MHz and has its own APB4 port at 50 MHz. The block contains its
three SRAMs and four correlator partitions, and you connect only its ports and
its supply. The behaviour is specified in :doc:`specification`, the ports and
registers in :doc:`interface`, and the floorplan and clocking in :doc:`plan`.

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
(x = 1,962.24 um), and the APB pins lie on the north edge east of the
coefficient SRAM. The block routes its signals up to TopMetal1 and its supply
on TopMetal2, so no chip-level wire can cross it.

Hand-off views
--------------

``make handoff`` writes the block's views to ``build/handoff`` from the layouts
of record: the final database of each level (``6_final.odb`` in the flow's
results folder) and the top's merged GDS. It takes about a minute, and
``make signoff`` runs it last, after the layouts have been rebuilt and signed
off. The views are built and never committed. ``build/handoff/MANIFEST`` lists
every file with its size and SHA-256 checksum, under the commit that built it.
The views of the current layouts are recorded in *Hand-off views* under
``runs/``.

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
     - the flat top, from the netlists and parasitics below
   * - netlists
     - ``bislig_dtl.v``, ``dtl_corr.v``, and ``bislig_dtl.pg.v``,
       ``dtl_corr.pg.v`` with supply pins
     - the final database of each level
   * - parasitics
     - ``bislig_dtl_CORNER.spef``, ``dtl_corr_CORNER.spef`` for ``slow``,
       ``typ`` and ``fast``
     - the flow's extraction of each final database
   * - constraints
     - ``bislig_dtl_func.sdc``, ``bislig_dtl_shift.sdc``
     - ``constraints/bislig_dtl.sdc``, written out by the timer
   * - partition
     - ``dtl_corr.lef``, ``dtl_corr_slow.lib``, ``dtl_corr_typ.lib``,
       ``dtl_corr_fast.lib``
     - copies of ``build/dtl_corr/views`` (``make views``)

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

The netlists hold every cell of the layout, fill cells and antenna diodes
included. Use the ``.pg.v`` files, which connect the supply pins of every
cell, for LVS at chip level, and the others for simulation and timing. The
top's netlist instantiates ``u_corr0`` to ``u_corr3`` and does not define
``dtl_corr``, so read ``dtl_corr.v`` or ``dtl_corr.pg.v`` with it.

The parasitics come from the extraction that the flow's final report runs,
with the platform's rules (``rcx_patterns.rules``). These rules hold a single
process corner, so the slow, typical and fast files of a level hold the same
extraction, and the corners differ in their libraries alone. To time the block
flat, read the partition's file for each copy with ``read_spef -path``.

Timing views
~~~~~~~~~~~~

Each corner's Liberty view is written in a session of its own, with that
corner's libraries alone, because with several corners loaded the fast view
gets the slow clock-to-output. The block is read flat: the top's netlist is
linked with the partition's routed netlist under each copy, and each level's
SPEF is read. The constraints are those of the layout flow, with
``SIGNOFF_MODE`` unset and ``PORT_DRIVERS=0``, as for the partition's views.
The clocks run at their functional periods, ``scan_en`` is free and
``test_mode`` is held low, so ``test_mode`` has no arcs in the view. Its
timing in scan shift is in ``bislig_dtl_shift.sdc``. No driving cell is
counted into the arcs. The clock tree's insertion is given as clock tree path
arcs on ``clk`` and ``pclk``, which count only on a propagated clock.

The same session times every data port of the flat block, and a second session
times one copy of the written view under the same constraints. The table gives
the largest difference of each group of ports, as the view's time less the
block's, with the port where it occurs. A setup or hold time that grows, a late
clock-to-output that grows and an early clock-to-output that shrinks are on
the safe side.

=======================================  ======================  ===================  ===================
ports                                    timing                  slow, ps (port)      fast, ps (port)
=======================================  ======================  ===================  ===================
``w_*``                                  setup                   0.0 (w_fb_i[3])      0.0 (w_fb_i[11])
``w_*``                                  hold                    0.0 (w_fb_i[3])      0.0 (w_fb_q[10])
``e_*``                                  clock to output, late   +7.3 (e_ref_q[1])    +1.4 (e_ref_i[9])
``e_*``                                  clock to output, early  -3.0 (e_fb_q[10])    -1.5 (e_fb_q[10])
APB inputs                               setup                   +2.0 (paddr[6])      +2.5 (paddr[6])
APB inputs                               hold                    0.0 (pwdata[10])     0.0 (paddr[5])
APB outputs                              clock to output, late   +0.6 (prdata[13])    +0.5 (prdata[2])
APB outputs                              clock to output, early  0.0 (prdata[29])     0.0 (prdata[12])
``scan_en``, ``test_mode``, ``scan_in``  setup                   -232.5 (scan_en)     -43.0 (scan_en)
``scan_en``, ``test_mode``, ``scan_in``  hold                    0.0 (scan_in[4])     0.0 (scan_in[10])
``scan_out``                             clock to output, late   +7.5 (scan_out[17])  +0.7 (scan_out[15])
``scan_out``                             clock to output, early  -2.9 (scan_out[2])   -1.4 (scan_out[1])
``rst_n``, ``presetn``                   setup                   -234.1 (presetn)     -107.7 (presetn)
=======================================  ======================  ===================  ===================

On clocked paths the view is within 7.5 ps of the block. The ``scan_en`` and
reset rows differ because their worst paths are bounded by
``set_max_delay -ignore_clock_latency``: ``scan_en`` into the ``pclk``
registers, and the resets into their synchronizers. The block times these
bounds without the clock's insertion, while the view's arcs count it, so the
view is optimistic there by up to 234 ps at the slow corner. Under the same
constraints these paths keep over 3.5 ns of slack in the block. The view also
leaves out the exceptions that name ``-to``, which are the bounds and hold
false paths between ``clk`` and ``pclk`` inside the block.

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

A fresh session then reads the written file alone on the routed top, and the
target fails unless it gives the same worst setup and hold slack as the
project's constraints, to 0.1 ps. A failing file is moved to
``build/handoff/work`` so that the next call writes it again. On the layouts of
record both modes read back equal:

=========  ==========================  =========================
mode       worst setup slack (ns)      worst hold slack (ns)
=========  ==========================  =========================
``func``   +0.4424                     +0.0952
``shift``  +1.1195                     +0.0952
=========  ==========================  =========================

These figures come from the flow's extraction. Sign-off extracts the layout
with its own settings and gives +0.422 ns and +0.087 ns (S11).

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

The block was timed with a setup uncertainty of 0.22 ns and a hold
uncertainty of 0.05 ns on both clocks. In scan shift both clocks run at 25 MHz
(40 ns). Each reset is released inside the block through a two-flop
synchronizer of its own clock, and you can release it at any time. Assert both
resets at power-up. Either can be asserted alone later. ``rst_n`` alone stops
the streams and clears the loop state and the counters, while the accumulator
banks and the coefficient table keep their contents. While the main domain is
in reset, any APB access that needs it ends with ``pslverr``. The reset pins
are bounded to 7.52 ns from the pin and have no hold requirement.

The block's clock trees give the insertion below, from pin to register, as
sign-off run S11 measures it. Balance the chip's clock to the block's pins
with these figures.

=========  =========  ===========  =========  ======================
clock      slow       typical      fast       spread, slow corner
=========  =========  ===========  =========  ======================
``clk``    3.02 ns    1.87 ns      1.25 ns    0.23 ns at the top's own
                                              registers
``pclk``   0.34 ns    0.22 ns      0.16 ns    0.01 ns
=========  =========  ===========  =========  ======================

Flat timing on the outputs of S5 and S11 gives a mean of 2.99 ns at the slow
corner over the registers of both levels, with a spread of 0.28 ns.

Port timing
-----------

These are the specification's locked limits in
``signoff/bislig_dtl.limits.toml``. A budget is the time that the outside
takes, counted from the mean arrival of the clock at the block's own
registers. Balance the block's clock like that of any register group, and the
budgets stand as given. Every input is assumed to be driven by
``sg13g2_buf_4`` and every output to drive 10 fF. Sign-off run S11 meets
every budget in both modes. Its least output setup slack is +1.91 ns
(``e_ref_q[1]``, slow corner), its least output hold slack +0.221 ns
(``prdata[0]``, fast corner) and its least input hold slack +0.087 ns
(``scan_in[16]``, fast corner).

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
are tied to ``VDD`` inside it. The supply pins are TopMetal2 straps that run
west to east across the block, 4.0 um wide, every 60 um for each net. Join
them at their west and east ends from the chip grid, because no metal lies
above TopMetal2. Under them, the top's TopMetal1 straps feed its rows, and the
TopMetal1 supply pins of the partitions are joined from TopMetal2.

The block is signed off to a static drop of 3% per rail, counted from its
TopMetal2 pins, of which 1.5% lies in the top grid and 1.5% in the
partitions. Any drop of the chip grid up to those pins adds to it. Sign-off
measures the drops below. The top's figure assumes that every TopMetal2 strap
pin is fed, and the SRAM part of both rests on the scalar power values of the
kit's SRAM Liberty, so it remains an estimate.

=========  ==========  =========  ===================
level      ``VDD``     ``VSS``    limit
=========  ==========  =========  ===================
top        0.094%      0.122%     1.5% (S11)
partition  0.046%      0.050%     1.5% (S5)
=========  ==========  =========  ===================

Plan the supply for an estimated 178.3 mW per block. Sign-off run S11 gives
this figure at the typical corner on the testbench's workload, and 152.3 mW of
it lies in the SRAMs and partitions.

Scan and test mode
------------------

Every flop is a scan flop, and the block has 20 chains, from ``scan_in[i]``
to ``scan_out[i]``. Chain 19 runs on ``pclk`` and the others on ``clk``.
Chains 0 to 15 pass through the partitions, four in each. The SRAMs are not
on scan, and their BIST inputs are tied inactive inside the block.

==================  ==============  ==============  ====================================
use                 ``test_mode``   ``scan_en``     notes
==================  ==============  ==============  ====================================
function            0               0               tie both low in the chip
scan shift          1               1               both clocks at 25 MHz
==================  ==============  ==============  ====================================

Capture takes ``test_mode`` = 1 and ``scan_en`` = 0. It is not timed as a mode
of its own, and its functional paths are timed at 133 MHz in ``func``.

``test_mode`` opens every clock gate and takes the resets from the ports
around their synchronizers. Hold ``rst_n`` and ``presetn`` high while the
chains shift. The layout flow stitches the chains after global placement and
writes their order to ``build/NAME/scan_chains.txt``. In the layout of record
the chains have the lengths below, and a simulation of the routed netlist
shifts through all 20 at 40 ns with no wrong bit.

=============  ========  ================
chains         clock     flops a chain
=============  ========  ================
0 to 15        ``clk``   813 or 814
16 to 18       ``clk``   757 to 760
19             ``pclk``  85
=============  ========  ================

Chains 0 to 15 hold one lockup latch for each change of clock branch inside a
partition, and the top's chains hold none. No test patterns have been
generated.

Software bring-up
-----------------

All accesses are 32-bit writes with ``pstrb`` = 4'b1111 or 32-bit reads. A
pass takes 240 cycles (1.8 us), and a period is ``PERIOD.M`` passes.

#. Assert ``rst_n`` and ``presetn``, start both clocks and release both
   resets.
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

Both levels are signed off, and the items below remain open for integration.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - effect on integration
   * - scan
     - the chains are stitched and simulated, but no test patterns exist
   * - IR drop
     - the top's figure assumes every TopMetal2 strap pin fed, and the chip's
       own bumps are not known here
   * - DRC
     - the top's sign-off runs take the kit's main DRC rules alone; the
       partition fails the kit's minimum density rules without metal fill,
       which the flow does not add (record *Density rules of the
       partition*); the stricter antenna deck found no marker in either GDS
       (record *Stricter antenna check*)
