Bislig-DTL specification
========================

Bislig-DTL time-aligns the feedback receiver stream of a microwave backhaul
transmitter to its transmit reference, so that the predistortion estimator at
the east edge sees matched sample pairs. The reference is delayed by an integer
number of samples ``D`` in a delay memory and by a fraction ``mu``/256 of a
sample in a 4-tap polyphase interpolator. The feedback is multiplied by a
complex gain ``G``. The signs of both aligned streams feed a complex sign
correlator of 4 x ``LAGS`` lags, built from four copies of the hardened
partition ``dtl_corr``. At every bank swap a delay loop and a gain loop read
the early, prompt and late lags and steer ``D``, ``mu`` and ``G``.

This document is exact. The reference model (``model/dtl_model.py``) and the
testbench follow it cycle by cycle, and the register map is in
:doc:`interface`.

Clocks, edges and resets
------------------------

The main clock ``clk`` runs at 133 MHz (7.52 ns). The APB clock ``pclk`` runs
at 50 MHz and is asynchronous to ``clk``. In this document an *edge* is a
rising edge of ``clk`` unless ``pclk`` is named.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
``presetn`` is asserted asynchronously and released through a two-flop
synchronizer. ``rst_n`` clears the east output registers asynchronously. The
rest of the ``clk`` domain, the *core*, takes it through a synchronizer and two
flops without reset: the core enters reset just after the second edge after
``rst_n`` falls, or the third if ``rst_n`` falls inside the first flop's setup
window. Edge ``R`` is the second rising ``clk`` edge after ``rst_n`` rises, and
at least the second after the core enters reset, so the third after a pulse
that spans one edge and the fourth after one that spans none. Every register of the ``clk`` domain holds
its reset value up to and including edge ``R``, and edge ``R`` + 1 is the first
edge at which it can change. The partitions take the core reset from the top.
A reset needs no clock edge while it is low, so a pulse shorter than a clock
period is allowed, but at power-up ``rst_n`` must stay low for at least two
``clk`` edges. Once ``rst_n`` has risen, it must stay high up to the fourth
``clk`` edge after the rise.

Sample streams
--------------

Both west streams carry one complex sample a cycle with a valid bit. The west
input registers capture the ports at every edge. A sample is accepted when its
valid bit is 1 and ``CTRL.EN`` is 1 at the capturing edge, otherwise it enters
the pipeline as an invalid sample. Every east output is a register. When an
east valid bit is 0, its data bits are 0.

Signs
~~~~~

The sign bit of a 12-bit value is its most significant bit. A sign bit of 0
stands for +1 and 1 for -1, so zero counts as positive.

Feedback path
~~~~~~~~~~~~~

The feedback sample captured at edge ``c`` (edge 1 below) is multiplied by the
gain ``G`` = ``GI`` + j ``GQ`` that the gain register holds before edge
``c`` + 1. ``GI`` and ``GQ`` are signed 16-bit values with 14 fractional bits
(16384 is 1.0).

============  ============================================================
edge          step
============  ============================================================
``c``         input register
``c`` + 1     four products ``fI*GI``, ``fQ*GQ``, ``fI*GQ``, ``fQ*GI``
``c`` + 2     ``yI = fI*GI - fQ*GQ``, ``yQ = fI*GQ + fQ*GI``, rounded and
              saturated
``c`` + 3     written into the delay memory (sign bits and valid only)
``c`` + 8     east output register: ``e_fb_valid``, ``e_fb_i``, ``e_fb_q``
============  ============================================================

Rounding adds 2^13 and shifts right by 14 bits (arithmetic). Saturation
limits the result to -2048 to 2047. The feedback therefore appears at the east
ports 9 cycles after it is at the west ports, whatever ``D`` is.

Delay memory
~~~~~~~~~~~~

The delay memory has 512 entries. Entry ``a`` lies in SRAM ``a`` mod 2 at word
``a`` div 2. One entry is written at every edge from ``R`` + 1 on, at addresses
0, 1, 2 and so on, wrapping at 512. The entry written at edge ``w`` holds:

* the reference valid bit, ``I`` and ``Q`` captured by the input register at
  edge ``w`` - 1;
* the feedback valid bit and the two sign bits of the gain-corrected feedback
  registered at edge ``w`` - 1 (the feedback sample captured at ``w`` - 3).

The *primary read* at edge ``r`` returns the entry written at edge
``r`` - ``D``, where ``D`` is the value of the delay register before edge
``r``. For ``D`` of 1 to 511 the entry comes from an SRAM. A read at ``D`` =
511 addresses the entry that follows the one being written, which lies in the
other SRAM. For ``D`` = 0 the entry comes from a bypass register that holds a
copy of the word written at edge ``r``.

An entry that has not been written since the last reset reads as invalid. The
write counter counts the writes since reset and saturates at 512. A read at
edge ``r`` of the entry written at ``r`` - ``j`` is invalid (both valid bits
forced to 0) unless ``j`` is at most the number of writes before edge ``r``.
This applies to the primary read (``j`` = ``D``) and to the skipped entry of a
downward step (``j`` = ``D`` + 1).

The skipped entry is read from its SRAM only at a downward step, the one step
that uses it. Every entry is still written at every edge, because each word
carries both valid bits and a skipped write would leave a stale word that later
reads as valid.

Steps of the integer delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Steps compare ``D`` as a plain number, so a change between 0 and 511 is a jump.
When ``D`` before edge ``r`` is one less than ``D`` before edge ``r`` - 1 (a
*downward step*), the entry written at ``r`` - ``D`` - 1 is skipped by the
primary reads. The delay memory reads that entry at edge ``r`` too. It lies in
the other SRAM, so both reads take place on one edge. When ``D`` before edge
``r`` is one more than before edge ``r`` - 1 (an *upward step*), the primary
read at ``r`` returns the same entry as the read at ``r`` - 1, and that
duplicate is dropped. A change by one is a step, whatever makes it; any other
change, by a software write or a loop update, is a jump. After a jump the
window mixes samples from both settings for three outputs.

Interpolator
~~~~~~~~~~~~

The window holds four consecutive reference samples ``tap0`` (newest) to
``tap3`` (oldest). At edge ``r`` + 2 the window is loaded from the reads of
edge ``r``:

==============  ========================================================
read at ``r``   window at edge ``r`` + 2
==============  ========================================================
normal          ``tap0`` = read, ``tap1..3`` = old ``tap0..2``
downward step   ``tap0`` = primary read, ``tap1`` = skipped entry,
                ``tap2..3`` = old ``tap0..1``
upward step     unchanged
==============  ========================================================

At edge ``r`` + 3 the eight products of the taps with the coefficient set
``h0..h3`` of the coefficient register are registered, and at ``r`` + 4 the
sums ``yI = h0*tap0I + h1*tap1I + h2*tap2I + h3*tap3I`` (and the same for Q)
are rounded (add 2^9, shift right by 10) and saturated to 12 bits. The
coefficients are signed 12-bit values with 10 fractional bits (1024 is 1.0).
The output passes a transport register at ``r`` + 5 and the east output
register at ``r`` + 6.

The output valid bit is the AND of the valid bits of every tap whose
coefficient is not 0. A set of four zero coefficients therefore gives valid
outputs of 0. With the identity set at phase 0 (``h1`` = 1024, the
rest 0), the output equals ``tap1`` and its valid bit is ``tap1``'s.

A reference sample captured at edge ``c`` is written at ``c`` + 1, read at
``c`` + 1 + ``D``, is ``tap0`` after ``c`` + 3 + ``D`` and ``tap1`` after
``c`` + 4 + ``D``, and with the identity set at phase 0 it appears at the east
ports after edge ``c`` + 8 + ``D``. A sample at the west ports in cycle ``n``
is at the east ports in cycle ``n`` + 9 + ``D``.

Coefficient register
~~~~~~~~~~~~~~~~~~~~

The coefficient register resets to the identity set (``h1`` = 1024, the rest
0). The coefficient SRAM holds one set of four taps for each phase. The
coefficient register is loaded from the SRAM word of the phase ``mu`` in the
following cases, by an SRAM read at edge ``k`` + 1, a capture at the SRAM pins
at ``k`` + 2 and the register at ``k`` + 3, where ``k`` is the edge of the
event:

* ``CTRL.EN`` changes from 0 to 1 (edge ``k`` writes it);
* ``mu`` changes, by the loop or by software (edge ``k`` writes it);
* software writes ``DELAY``, even with an unchanged ``mu``;
* software writes the coefficient word of the current phase (edge ``k`` is the
  SRAM write).

The products at edge ``k`` + 4 are the first to use the new set. They belong to
the window loaded at ``k`` + 3, which is loaded from the first read with the
new ``D`` (edge ``k`` + 1). So ``D`` and ``mu`` change on the same sample, and
an integer crossing of the total delay gives a continuous output: an upward
step repeats ``tap1`` with the new phase, and a downward step brings the
skipped sample into ``tap1``.

These reads take the coefficient SRAM before any APB access. An APB access
waits for the next edge at which no such read is due.

Correlator
----------

Broadcast and chain
~~~~~~~~~~~~~~~~~~~

The broadcast carries the feedback sign bits and valid bit of the primary read
at every edge. The sign bits of the broadcast and of the chain are 0 whenever
their valid bit is 0. At an upward step the broadcast valid bit is 0, so that no
feedback sample counts twice. The chain input carries the sign bits and valid
bit of the interpolator output, the same value and valid bit that reach the
east ports two edges later.

At *increment edge* ``e``, global lag ``g`` (0 to 4 x ``LAGS`` - 1) adds to its
two counters the product of

* the broadcast from the primary read at edge ``e`` - 6, and
* the chain sample registered by the interpolator's rounding stage at edge
  ``e`` - 3 - ``g``.

With ``D`` constant, lag ``g`` therefore pairs the feedback sample that leaves
the east ports after edge ``e`` - 1 - ``D`` with the reference sample that
leaves after edge ``e`` - 1 - ``g``. Lag ``D`` pairs samples that leave in the
same cycle, so the correlation peak lies at lag ``D`` when the east outputs are
aligned. A true delay of ``D`` + ``mu``/256 between the streams puts the peak
at lag ``D`` for every ``mu``.

Products and counters
~~~~~~~~~~~~~~~~~~~~~

For feedback signs ``fI``, ``fQ`` and reference signs ``rI``, ``rQ`` (each
+1 or -1) the complex product is ``f * conj(r)``: real part
``fI*rI + fQ*rQ`` and imaginary part ``fQ*rI - fI*rQ``. Each is -2, 0 or +2.
Each lag has two signed 10-bit counters that add half of each part, or 0 when
the broadcast or the chain sample is invalid. A cycle gives two sign products
for each lag, 8 x ``LAGS`` in all.

Sweep
~~~~~

Word ``2k + p`` of a partition's accumulator bank holds part ``p`` (0 real,
1 imaginary) of local lag ``k``. Global lag ``g`` lies in instance ``g`` div
``LAGS`` at local lag ``g`` mod ``LAGS``. A pass sweeps every word once, one a
cycle, in slot order 0 to 2 x ``LAGS`` - 1. Slot ``s`` sweeps word ``s`` in
``u_corr0`` and ``u_corr2``, and word 2 x ``LAGS`` - 1 - ``s`` in ``u_corr1``
and ``u_corr3`` (``sweep_rev`` = 1).

The top launches passes back to back. Pass ``n`` is launched at edge
``L(n)`` = ``R`` + 1 + 2 x ``LAGS`` x ``n``. For pass ``n``:

==========================  =================================================
edge                        step
==========================  =================================================
``L(n)``                    pass pulse, first-pass flag and bank leave the
                            period controller
``L(n)`` + 2                the partition registers ``bc_pass``
``L(n)`` + 4 + ``s``        slot ``s`` is swept: the counter's value is taken
                            and the counter restarts from this edge's
                            increment
``L(n)`` + 5 + ``s``        port A reads the word
``L(n)`` + 8 + ``s``        port B writes the word: the swept value in the
                            first pass of a period, else the old word plus the
                            swept value (32-bit, wrapping)
==========================  =================================================

A counter's swept value is the sum of its increments at the edges from its
previous sweep up to the edge before this sweep. No increment is lost and the
count never pauses. The counters start at 0 after reset.

Periods and banks
~~~~~~~~~~~~~~~~~

A period is ``M`` passes. ``M`` is read from ``PERIOD`` as it stands before the
launch of its first pass (0 counts as 1). The first pass after reset starts a
period and uses bank 0. At the launch of every later first pass the period
controller decides the bank:

* if ``CTRL.HOLD``, as it stands before that edge, is 1 and a bank is held,
  the bank stays;
* otherwise the bank toggles (a *swap*), and a bank is held from then on
  exactly when ``CTRL.HOLD`` is 1.

So in hold mode the bank completed before the first held period stays readable,
and the active bank restarts at each period boundary.

For the pass launched at ``L``, the last word is written at ``t0`` = ``L`` +
2 x ``LAGS`` + 7. When a swap is launched at ``L``, the bank of the pass before
it is *complete* at ``t0`` = ``L`` + 7, and stays readable until the next swap.
Port A of a bank is read for readout only while the sweep reads the other bank:
a readout read at edge ``r`` reads the bank that the sweep does not read at
``r``.

Loop update
-----------

At every swap the readout controller reads the six words of lags ``D`` - 1,
``D`` and ``D`` + 1 from the complete bank (``D`` as it stands before edge
``t0`` - 6),
one word a cycle, at SRAM edges ``t0`` - 2 to ``t0`` + 3, in ascending order of
the slot at which each word was swept (for equal slots, the lower instance
first). A lag outside 0 to 4 x ``LAGS`` - 1 is not read and counts as 0.

==========================  =================================================
edge                        step
==========================  =================================================
``t0`` - 5 to ``t0``        read requests leave the readout controller
``t0`` - 2 to ``t0`` + 3    SRAM reads on port A of the complete bank
+ 1                         capture at the SRAM pins
+ 1                         partition output register (``rd_data``)
+ 1                         top transport register above the instance
+ 1                         readout multiplexer register
``t0`` + 8                  magnitudes
``t0`` + 9                  early minus late, prompt imaginary part
``t0`` + 10                 normalization
``t0`` + 11                 loop filters
``t0`` + 12                 new ``D``, ``mu`` and ``G`` registers
``t0`` + 13                 first primary read with the new ``D``, and the
                            gain multiplier takes the new ``G`` (the update
                            takes effect)
``t0`` + 13, ``t0`` + 14    coefficient SRAM read of the new phase, capture
                            at the SRAM pins
``t0`` + 15                 coefficient register
``t0`` + 16                 first products with the new phase, on the window
                            loaded from the read at ``t0`` + 13
==========================  =================================================

The coefficient load is the case ``k`` = ``t0`` + 12 of the coefficient
register rule. The update takes effect 13 cycles after the last accumulator
write, within the limit of 18.

Discriminator
~~~~~~~~~~~~~

With the six words ``E`` = (``Er``, ``Ei``), ``P`` and ``L`` as signed 32-bit
values:

* ``mag(z)`` = ``max(|re|, |im|) + (min(|re|, |im|) >> 1)``, unsigned;
* ``k`` is the position of the leading 1 of ``mag(P)``; if ``mag(P)`` is 0,
  neither loop updates;
* ``norm(v)`` = ``v`` x 2^(14 - ``k``) for ``k`` <= 14, else ``v`` >> (``k`` -
  14) (arithmetic, rounding down), saturated to a signed 16-bit value;
* delay error ``ed`` = ``norm(mag(L) - mag(E))``;
* gain error ``eg`` = ``norm(Pi)``.

Delay loop
~~~~~~~~~~

The delay register ``dly`` is 32 bits: ``D`` in bits 31 to 23, ``mu`` in bits
22 to 15 and a fraction below. With the shifts ``KP`` and ``KI`` from
``LOOPCFG``, and ``x >> n`` arithmetic and rounding down:

* ``i_new`` = ``sat32(integ + ((ed << 9) >> KI))``;
* ``d_new`` = ``dly + ((ed << 9) >> KP) + i_new``, computed without overflow;
* if ``d_new`` lies outside 2^23 to (4 x ``LAGS`` - 1) x 2^23 - 1, it is
  clamped to that range and ``integ`` keeps its value; otherwise ``integ``
  takes ``i_new``;
* ``dly`` takes ``d_new``.

``D`` thus stays within 1 and 4 x ``LAGS`` - 2, so both neighbour lags exist.
``integ`` is held at 0 while ``CTRL.DLOOP`` is 0. A software write of
``DELAY`` sets ``dly`` to {``D``, ``mu``, 0}.

Gain loop
~~~~~~~~~

With the shift ``KG`` from ``LOOPCFG``:

* ``GI`` takes ``sat16(GI + ((eg * GQ) >> (14 + KG)))``;
* ``GQ`` takes ``sat16(GQ - ((eg * GI) >> (14 + KG)))``.

This rotates ``G`` by a small angle against the phase of the prompt lag, which
drives its imaginary part to zero. The gain loop runs whenever the prompt lag
exists. The delay loop keeps ``D`` within the span, so the prompt lag is missing
only after a software write of a ``D`` above 4 x ``LAGS`` - 1, and neither loop
then updates.

Banks that the loops ignore
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of setting leaves samples of the old setting in the chain and in the
counters' windows. Every lag of a period's bank has its window start within
the last pass of the previous period, so the loops use a bank only if that
pass was launched long enough after every change. The changes and their
settle times ``X`` are:

=============================================  ===========================
change, at edge ``k``                          settle time ``X``
=============================================  ===========================
release of the main reset (``k`` = ``R`` + 1)   4 x ``LAGS`` + 16
software write of ``DELAY``                    4 x ``LAGS`` + 16
``CTRL.DLOOP`` or ``CTRL.GLOOP`` set from 0     4 x ``LAGS`` + 16
loop update that changes ``D`` (``k`` =         32
``t0`` + 12)
=============================================  ===========================

The period controller keeps two marks, ``clean_cur`` for the period in
progress and ``clean_next`` for the one after it, both 0 after reset. At the
launch ``L`` of a first pass, in this order:

#. if the launch is a swap, the loops use the completed bank only if
   ``clean_cur`` is 1 and no change falls on an edge from ``L`` to ``t0`` + 11
   of that swap;
#. ``clean_cur`` takes ``clean_next``.

At the launch ``L`` of a last pass (after the steps above when the pass is
both), ``clean_next`` takes 1 if ``L`` - ``k`` >= ``X`` holds for every change,
else 0. A change at edge ``k`` clears both marks at ``k``, after any of the
steps above that fall on the same edge. With ``M`` = 1, a loop update that
changes ``D`` therefore makes the loops skip the next two banks, and with
``M`` >= 2 the next one. Each swap at which an enabled loop skips the bank
adds 1 to ``LOOPSTAT.SKIPPED``, and each swap at which a loop updates adds 1
to ``LOOPSTAT.UPDATES``. A swap whose bank the loops use, and at which mag(P)
is 0 or the prompt lag is missing, counts in neither.

APB access
----------

The APB slave runs on ``pclk``. Every register that the datapath uses lives in
the ``clk`` domain and is reached through a request and acknowledge handshake
with two-flop synchronizers. The handshake, edge by edge:

#. At a ``pclk`` edge, with the slave idle, ``psel`` high, ``pready`` low and
   the synchronized acknowledge low, the slave takes the transfer. Address,
   write data and direction go into registers without reset, and the request
   rises.
#. The request passes two ``clk`` flops. At the first ``clk`` edge that finds
   the second flop already high, and the main side is armed, the access is
   done: a register write or read takes place at that edge (edge ``k`` in the
   sections above), and the acknowledge rises.
#. Accesses to ``LAGDATA`` and the coefficient window take more edges, as
   their sections say, and the acknowledge rises when the data is held.
#. The acknowledge passes two ``pclk`` flops. At the first ``pclk`` edge that
   finds the second flop already high, the slave registers ``prdata`` and
   ``pready`` = 1 and drops the request. The transfer ends at the next
   ``pclk`` edge.
#. The main side drops the acknowledge when the request has fallen, and the
   slave takes no new transfer until the synchronized acknowledge is low. If
   the request falls before a coefficient or ``LAGDATA`` access completes (the
   slave was reset), the access still completes in the main domain, but the
   acknowledge does not rise.

Main-side timing of an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge ``k`` is the ``clk`` edge of step 2 of the handshake.

================================  ==============================================
access                            main side
================================  ==============================================
register write                    the register takes the value at ``k``; the
                                  acknowledge rises at ``k``
register read                     the read data is registered at ``k``; the
                                  acknowledge rises at ``k``
coefficient access                served at the first edge ``j`` >= ``k`` + 1 at
                                  which no coefficient register load reads the
                                  SRAM. A write to +0 stores the staging
                                  register at ``j``; a write to +4 writes the
                                  SRAM at ``j``; a read reads it at ``j``. The
                                  acknowledge rises at ``j`` + 1 for a write and
                                  ``j`` + 3 for a read
``LAGDATA`` read                  the request leaves the readout controller at
                                  the first edge ``q`` >= ``k`` + 1 that is not
                                  one of the six request edges of a swap; the
                                  word reaches the readout multiplexer register
                                  at ``q`` + 7; the read data is registered,
                                  ``LAGIDX`` advances and the acknowledge rises
                                  at ``q`` + 8
================================  ==============================================

A software write of ``DELAY`` or ``GAIN`` at the edge of a loop update
(``t0`` + 12) wins over the loop's result, and a change at an edge from the
swap's launch to ``t0`` + 11 cancels the update (*Banks that the loops
ignore*). The loop filter
otherwise works on ``dly``, ``integ`` and ``G`` as they stand before edge
``t0`` + 12, and on ``CTRL.DLOOP``, ``CTRL.GLOOP`` and ``LOOPCFG`` as they
stand before that edge; a skipped swap counts in ``SKIPPED`` when a loop is
enabled then.

Accesses that do not need the main domain end without the handshake: the
slave sets ``pready`` at the edge at which it takes them. These are reads of
``ID``, addresses that are not mapped, and writes whose ``pstrb`` is not
all ones (the last two with ``pslverr`` = 1).

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone returns every ``clk``-domain register to its reset value:
``CTRL`` (so ``EN`` is 0 and the streams stop), the loop state, the gain, the
write counter, the chain, the counters and the period controller. The east
outputs are 0 from the fall of ``rst_n``. The core runs on as if ``rst_n`` had
not fallen until it enters reset (*Clocks, edges and resets*), and all its
registers then enter reset at one edge. The accumulator banks and the
coefficient table keep their contents, and the delay memory's entries count as
unwritten. The registers that drive the pins of the bank and coefficient SRAMs
have no asynchronous clear, so no SRAM pin changes between edges, and a bank or
coefficient write that they present when the core enters reset takes place
whole at the next edge. No later write of either SRAM takes place while the
core is in reset. The registers that enable a write take values that allow none
at the first edge after the entry, while the clearing of the core can still be
on its way to the address and data registers, which can then take undefined
values. The coefficient SRAM can take a read at an undefined address there,
which changes no word. The read data register has no reset and
keeps its word, so a read whose acknowledge the slave sees before it sees the
main domain in reset ends with the word read at ``k`` and ``pslverr`` = 0.
While the main domain is in reset, as the ``pclk`` domain sees it, an access
that needs the main domain ends with ``pslverr`` = 1 and no effect, also one
that was waiting for its acknowledge. A coefficient write that stored its word
before the core entered reset keeps it, although it ends with ``pslverr`` = 1.

The ``pclk`` domain sees the main reset through a reset synchronizer that
``rst_n`` clears at once, followed by one ``pclk`` register without reset, so
that every decision of the slave takes one settled value. The slave's decisions
at a ``pclk`` edge use that register as it stands before the edge. They see the
main domain in reset from the second ``pclk`` edge after ``rst_n`` falls, by
which time the core has entered it, and out of reset from the fourth ``pclk`` edge after ``rst_n`` rises, by which time
the main domain runs. After its reset the main side is armed only once it has
seen the request low, so a request that straddles a main reset never takes
effect.

``presetn`` alone returns the slave to idle with ``pready`` and ``pslverr`` at
0. The main domain keeps running with its registers. A transfer in flight
completes in the main domain exactly as issued, because its address, data and
direction are held in registers without reset, or does not happen at all if
its request had not reached the first synchronizer flop. After ``presetn`` the
slave takes no transfer until the synchronized acknowledge is low.

While ``presetn`` is low the slave takes no transfer, and while the main domain
is in reset the west ports accept no sample.

Widths
------

The lag count per partition is a build parameter. ``dtl_pkg`` takes ``LAGS``
from the macro ``DTL_LAGS``, which is 120 unless the build defines it. The
released build keeps 120 lags, because a first synthesis at 128 lags gave
18,128 cells for the partition and 120 lags come nearest the planned 17,000
(17,014 cells). The derivative build defines ``DTL_LAGS=128``, so that its
correlator spans the whole delay range of 0 to 511. Every rule of this
document holds in both builds. The sizes that follow from ``LAGS`` are:

========================================  ============================  =============  =============
size                                      rule                          120 lags       128 lags
========================================  ============================  =============  =============
correlator span (lags)                    4 x ``LAGS``                  480            512
sign products per cycle                   8 x ``LAGS``                  960            1,024
pass length (cycles)                      2 x ``LAGS``                  240            256
words used in each bank SRAM (of 256)     2 x ``LAGS``                  240            256
lag groups per partition                  ``LAGS`` / 8                  15             16
counter clock gates per partition         2 x ``LAGS`` / ``GATE_LAGS``  120            256
``ID`` register                           2^18 + ``LAGS``               0x0004_0078    0x0004_0080
highest ``D`` of the delay loop           4 x ``LAGS`` - 2              478            510
long settle time (cycles)                 4 x ``LAGS`` + 16             496            528
longest period (cycles)                   (2^23 - 1) x 2 x ``LAGS``     2,013,265,680  2,147,483,392
shortest period (cycles)                  2 x ``LAGS``                  240            256
========================================  ============================  =============  =============

The counters and accumulators follow from the shortest and longest integration
times, as the VLBA correlator memo on accumulators and prescalers derives
(sections "Total Length" and "High-speed Accumulator Length"):

* ``PERIOD.M`` has 23 bits, so the longest period is 2^23 - 1 passes. At 128
  lags that is 2,147,483,392 cycles (16.1 s at 133 MHz), which is 2^31 - 256.
  Its largest sum, one count a cycle, lies 255 below 2^31 - 1 and fits the
  signed 32-bit accumulator. At 120 lags the longest period is 2,013,265,680
  cycles (15.1 s).
* A counter is swept once a pass, so its swept value is the sum of
  2 x ``LAGS`` increments of -1, 0 or +1. It lies within +-240 at 120 lags and
  +-256 at 128 lags, which fits a signed 10-bit counter (-512 to 511).
* The shortest period is one pass, 240 cycles (1.8 us) at 120 lags and 256
  cycles (1.9 us) at 128 lags.

A lag group holds 8 lags and a bank word address has 8 bits, so ``LAGS`` must
be a multiple of 8 and at most 128. At 128 lags the sweep writes every word of
both bank SRAMs.

With 120 lags, ``LAGIDX.LAG`` and a ``D`` written by software can lie past the
last lag (480 to 511). A ``LAGDATA`` read of such a lag returns 0, and with the
prompt lag there neither loop updates. With 128 lags no 9-bit value lies past
the last lag, so the test cases of that build leave out the step that writes
``D`` = 4 x ``LAGS`` and the ``LAGDATA`` read past the last lag. Their tracking
and acquisition cases put the prompt lag on both sides of every instance
boundary and on the last lag (127, 128, 255, 256, 383, 384 and 511).

Power
-----

Power is measured by sign-off's power check at the typical corner (1.20 V,
25 C) on the testbench's ``workload`` run, with the extracted parasitics of the
routed layout. A top level's figure holds its four partitions. Release 1.3
must take at least 10% off release 1.2's figure at every level of both builds,
on the same workload, with nothing else of the function or the targets changed.

=====================  ====================  ==============
level                  release 1.2 (mW)      target (mW)
=====================  ====================  ==============
``dtl_corr``           35.77                 at most 32.1
``bislig_dtl``         178.65                at most 160.7
``dtl_corr_l128``      37.49                 at most 33.7
``bislig_dtl_l128``    185.52                at most 166.9
=====================  ====================  ==============

These targets are not among the locked limits of the sign-off configurations.
``make signoff`` compares each level's measured power with them, and the
measured figures are recorded in ``runs/signoff.csv``.
