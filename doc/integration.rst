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

The Makefile builds each level in stages, up to ``make final-dtl_corr`` and
``make final-bislig_dtl``, and ``make views`` writes the partition's views
from its routed database. Both levels have been routed and signed off. The
views below come from the layouts of record, run 5 of the partition and run 13
of the top, and from the whole sign-off runs S5 and S11 that passed on them
(run numbers as in *Layout runs*).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - view
     - file and target
     - state
   * - GDS
     - ``build/bislig_dtl/final.gds`` (``make final-bislig_dtl``), with the
       partition's ``build/dtl_corr/final.gds`` merged in
     - built, DRC and LVS clean in S11 with the kit's main rules
   * - DEF
     - ``build/bislig_dtl/final.def``, from the same target
     - built
   * - LEF
     - ``build/dtl_corr/views/dtl_corr.lef`` (``make views``), none for the
       top
     - built for the partition only
   * - Liberty
     - ``build/dtl_corr/views/dtl_corr_slow.lib``, ``_typ.lib`` and
       ``_fast.lib`` (``make views``), none for the top
     - built for the partition only
   * - netlist
     - ``build/bislig_dtl/synth.v`` (``make synth``), and
       ``build/bislig_dtl/scan/netlist.v`` from the routed database for the
       scan simulation. Sign-off writes the routed netlist to
       ``build/signoff/bislig_dtl/layout/final.v``.
     - built
   * - SPEF
     - ``build/signoff/bislig_dtl/parasitics/CORNER.spef`` at the slow,
       typical and fast corners, written by sign-off. No target of the
       Makefile writes it.
     - built by S11
   * - SDC
     - ``constraints/bislig_dtl.sdc``, read with ``SIGNOFF_MODE`` set to
       ``func`` or ``shift``
     - in the repository. It sources the sign-off command's ``sdc.tcl`` to
       place the budgets at the mean clock arrival.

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
   * - hand-off views
     - no target writes the top's LEF and Liberty, and its SPEF comes only
       from a sign-off run
   * - SDC
     - the constraints source the sign-off command's ``sdc.tcl``, and a
       standalone SDC is still to be written for the chip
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
