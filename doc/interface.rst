Bislig-DTL interface
====================

This page gives what you see at the ports and registers of ``bislig_dtl`` and
of its partition ``dtl_corr``. The timing of every step is in
:doc:`specification`.

Ports of bislig_dtl
-------------------

======================  =====  =====  ==========  =========================================
port                    dir    width  edge        meaning
======================  =====  =====  ==========  =========================================
``clk``                 in     1      south       main clock, 133 MHz
``rst_n``               in     1      south       main reset, active low, asynchronous
``w_ref_valid``         in     1      west        reference sample valid
``w_ref_i``             in     12     west        reference I, two's complement
``w_ref_q``             in     12     west        reference Q
``w_fb_valid``          in     1      west        feedback sample valid
``w_fb_i``              in     12     west        feedback I
``w_fb_q``              in     12     west        feedback Q
``e_ref_valid``         out    1      east        aligned reference valid
``e_ref_i``             out    12     east        aligned reference I (0 when not valid)
``e_ref_q``             out    12     east        aligned reference Q (0 when not valid)
``e_fb_valid``          out    1      east        gain-corrected feedback valid
``e_fb_i``              out    12     east        gain-corrected feedback I (0 when not valid)
``e_fb_q``              out    12     east        gain-corrected feedback Q (0 when not valid)
``pclk``                in     1      north       APB clock, 50 MHz
``presetn``             in     1      north       APB reset, active low, asynchronous
``psel``                in     1      north       APB4 select
``penable``             in     1      north       APB4 enable
``pwrite``              in     1      north       APB4 direction
``paddr``               in     12     north       APB4 byte address
``pprot``               in     3      north       APB4 protection, ignored
``pstrb``               in     4      north       APB4 write strobes
``pwdata``              in     32     north       APB4 write data
``prdata``              out    32     north       APB4 read data
``pready``              out    1      north       APB4 ready
``pslverr``             out    1      north       APB4 error
``scan_en``             in     1      south       scan shift enable
``test_mode``           in     1      south       test mode (clock gates open, scan)
``scan_in``             in     20     south       scan chain inputs
``scan_out``            out    20     south       scan chain outputs
======================  =====  =====  ==========  =========================================

In functional mode ``scan_en`` and ``test_mode`` are 0.

Ports of dtl_corr
-----------------

Every signal port is registered inside the partition.

======================  =====  =====  ==========  =========================================
port                    dir    width  edge        meaning
======================  =====  =====  ==========  =========================================
``clk``                 in     1      north       main clock
``rst_n``               in     1      north       core reset of the top, active low
``bc_sgn``              in     2      north       broadcast feedback signs (bit 1 I, bit 0 Q)
``bc_valid``            in     1      north       broadcast feedback valid
``bc_pass``             in     1      north       pass start pulse
``bc_first``            in     1      north       the pass is the first of a period
``bc_bank``             in     1      north       bank that the pass writes
``rd_en``               in     1      north       readout request
``rd_addr``             in     8      north       readout word (``2k + part``)
``rd_data``             out    32     north       readout data
``rd_valid``            out    1      north       ``rd_data`` holds a word read by a request
``lag_in``              in     3      west        chain input (bit 2 sign I, bit 1 sign Q, bit 0 valid)
``lag_out``             out    3      east        chain output, same order
``scan_en``             in     1      south       scan shift enable
``test_mode``           in     1      south       test mode
``scan_in``             in     4      south       scan chain inputs
``scan_out``            out    4      south       scan chain outputs
``sweep_rev``           in     1      south       1: sweep in reverse word order (strapped)
======================  =====  =====  ==========  =========================================

The partition's timing, counted from the edge ``p`` at which its input
register takes ``bc_pass`` = 1:

================  ==========================================================
edge              step
================  ==========================================================
``p`` + 2 + s     slot ``s`` swept (counter value taken, counter restarts)
``p`` + 3 + s     port A read of the word in the swept bank
``p`` + 6 + s     port B write of the word
================  ==========================================================

The input registers take ``bc_sgn`` and ``bc_valid`` at edge ``x``, and the
counters add their products at edge ``x`` + 2, paired with the chain flops of
that edge. ``lag_in`` is taken by the chain flops of lag 0 at edge ``x``, and
lag ``k`` holds it after edge ``x`` + ``k``. ``lag_out`` is lag ``LAGS`` - 1's
chain flops. A readout request taken at edge ``a`` reads port A at ``a`` + 1,
captures at ``a`` + 2 and drives ``rd_data`` and ``rd_valid`` from edge
``a`` + 3, for one cycle.

Register map
------------

The APB port decodes ``paddr[11:2]``. Every register is 32 bits. Fields not
listed read as 0 and ignore writes. A write must have ``pstrb`` = 4'b1111.

=========  ============  ======  ================================================
offset     name          access  fields
=========  ============  ======  ================================================
0x000      ``ID``        RO      [15:0] ``LAGS``, lags per partition;
                                 [19:16] number of partitions (4). Reads
                                 0x0004_0078 at 120 lags, 0x0004_0080 at 128
0x004      ``CTRL``      RW      [0] ``EN`` datapath enable; [1] ``DLOOP`` delay
                                 loop enable; [2] ``GLOOP`` gain loop enable;
                                 [3] ``HOLD`` hold mode
0x008      ``PERIOD``    RW      [22:0] ``M``, passes in a period (0 counts as 1)
0x00C      ``DELAY``     RW      [8:0] ``D``; [23:16] ``MU``. Reads give the
                                 values in use, which the loop changes
0x010      ``GAIN``      RW      [15:0] ``GI``; [31:16] ``GQ``, signed, 14
                                 fractional bits. Reads give the values in use
0x014      ``LOOPCFG``   RW      [3:0] ``KP``; [12:8] ``KI``; [19:16] ``KG``
0x018      ``STATUS``    RO      [15:0] ``BANKS``, periods completed (wraps);
                                 [16] ``CBANK``, the complete bank;
                                 [17] ``HELD``, a bank is held. Changes at the
                                 launch of a period's first pass
0x01C      ``LAGIDX``    RW      [8:0] ``LAG``; [16] ``PART`` (0 real, 1 imaginary)
0x020      ``LAGDATA``   RO      the accumulator word of ``LAGIDX`` in the
                                 complete bank; each read then advances
                                 ``LAGIDX`` by one word
0x024      ``LOOPSTAT``  RO      [15:0] ``UPDATES``; [31:16] ``SKIPPED``.
                                 Changes at edge ``t0`` + 12
0x800      ``COEF``      RW      phase ``p`` at 0x800 + 8p: +0 holds taps 0 and 1
                                 ([11:0], [27:16]), +4 taps 2 and 3
=========  ============  ======  ================================================

Each ``LAGDATA`` read sets ``LAGIDX`` to the next word modulo 8 x ``LAGS``, so
the imaginary part of the last lag (479 or 511) is followed by the real part of
lag 0. At 120 lags a ``LAGDATA`` read of lags 480 to 511 returns 0. At 128 lags
every value of ``LAGIDX.LAG`` is a lag of the correlator.

Reset values: ``CTRL`` 0, ``PERIOD`` 1, ``DELAY`` 0, ``GAIN`` ``GI`` = 0x4000
and ``GQ`` = 0, ``LOOPCFG`` ``KP`` = 2, ``KI`` = 8, ``KG`` = 4, ``LAGIDX`` 0,
counters 0.

Coefficient window
~~~~~~~~~~~~~~~~~~

A write to +0 of a phase stores taps 0 and 1 in a staging register. A write to
+4 writes the whole word (staged taps 0 and 1, written taps 2 and 3) into the
coefficient SRAM. A read of either half reads the SRAM word and returns that
half, with each tap in 12 bits and the other bits 0. Taps are signed with 10
fractional bits. ``tap0`` multiplies the newest sample of the window.
``rst_n`` clears the staging register; ``presetn`` keeps it.

Where requests meet
-------------------

=========================================  ==========================================
requests                                   outcome
=========================================  ==========================================
APB coefficient access and a coefficient   the register load reads first; the APB
register load on the same edge             access waits for the next free edge
APB write of the current phase's word      the register reloads from the new word
APB ``LAGDATA`` read and the loop's six    the loop's reads go first; the APB read
readout reads                              is issued at the next edge outside them
``LAGDATA`` read near a swap               returns the word of the bank that is
                                           complete at its SRAM read edge; no read
                                           falls in the six edges of a swap
software write of ``DELAY`` or ``GAIN``    the software value is taken and the
on the edge of a loop update               loop's result for that register is
                                           dropped
=========================================  ==========================================

Sizes of the two builds
-----------------------

The released build has 120 lags per partition, and the derivative build is
built with the macro ``DTL_LAGS=128``. Ports, registers and timing are the same
in both, and you can tell the builds apart by the ``ID`` register. These
figures follow from the lag count:

=====================================  =============================  =============================
figure                                 120 lags                       128 lags
=====================================  =============================  =============================
``ID`` register                        0x0004_0078                    0x0004_0080
correlator span                        lags 0 to 479                  lags 0 to 511
``LAGDATA`` words before the wrap      960                            1,024
sign products per cycle                960                            1,024
pass length                            240 cycles                     256 cycles
longest period (``M`` = 2^23 - 1)      2,013,265,680 cycles (15.1 s)  2,147,483,392 cycles (16.1 s)
shortest period (``M`` = 1)            240 cycles (1.8 us)            256 cycles (1.9 us)
highest ``D`` that the loop sets       478                            510
words used in each bank SRAM           240 of 256 (``rd_addr`` 0      all 256 (``rd_addr`` 0
                                       to 239)                        to 255)
clock gates per partition              120 (one for each part of two  256 (one for each counter)
                                       lags)
=====================================  =============================  =============================

The longest period at 128 lags is 2^31 - 256 cycles, so its largest sum still
fits the signed 32-bit accumulator. The derivation is in :doc:`specification`
(*Widths*).
