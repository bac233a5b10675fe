Bislig-DTL plan
===============

Bislig-DTL is built in two levels. The top level ``bislig_dtl`` holds the
stream datapath, the loops, the APB port and three SRAMs, and it places four
instances ``u_corr0`` to ``u_corr3`` of the hardened partition ``dtl_corr``.
Each partition holds 120 consecutive lags and two accumulator SRAMs. The
partitions stand in a row along the south of a 3,936 x 1,599 um outline, and
the logic of the top runs in a strip along the north, from west to east in the
order of the data flow. The behaviour is specified in :doc:`specification` and
the ports and registers in :doc:`interface`.

Both levels have been taken to GDS and signed off. Release 1.0 is commit
72b1829, and a ``make signoff`` with ``--record`` from a fresh clone of it
rebuilt both layouts, signed them off and ran the project's own checks.
Figures in this page come from the sources below, which are named where they
are used. Run numbers are those of the tables in *Layout runs*.

* Files of the repository, such as the constraints, the sign-off limits and
  the scripts under ``flow/``.
* The synthesis summaries ``build/dtl_corr/synth.txt`` and
  ``build/bislig_dtl/synth.txt``.
* The layouts of run 5 of the partition and run 13 of the top, as their
  records *Partition layout* and *Top layout* give them, and the filled
  layouts of release 1.0 with the fill of section *Fill*, run 14 of the
  partition (``final.gds`` a13eaf63943e) and run 16 of the top (``final.gds``
  a3154d1323ac) as the release's ``make signoff`` built them.
* The whole sign-off runs of the release, S21 of the partition and S22 of the
  top, which both end in SIGNOFF PASS (``report.json`` of each level). The
  runs with ``--release`` on the same layouts, S23 and S24, pass too and read
  the same figures, and so does S16 of the same partition. S17 of the filled top of
  run 15, and S11 of the top before the fill, are named where a figure comes
  from them.
* Flat timing across both levels, as the record *Flat timing* describes it,
  and fill timing, both on the release layouts in the same ``make signoff``
  (``build/flat`` and ``build/fill-timing``). Flat timing on the outputs of S5
  and S11 before the fill, and in the ``make signoff`` of S17, is named where
  a figure comes from it.

A figure marked *estimate* has not been measured on a layout, or rests on the
typical corner or an abstract model alone.

Levels and partitioning
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - synthesized
     - ``dtl_corr`` (each of four)
     - ``bislig_dtl`` (own logic)
     - requirement
   * - cells
     - 17,225
     - 21,112 (20,497 without buffers and ties)
     - about 17,000 and 15,000
   * - registers
     - 3,253
     - 2,371
     -
   * - clock gates
     - 120
     - 0
     -
   * - cell area
     - 305,375 um2
     - 292,559 um2
     -
   * - SRAMs
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist, 1 x RM_IHPSG13_1P_256x48_c2_bm_bist
     - 11 in all

The block holds 4 x 17,225 + 21,112 = 90,012 cells and 11 SRAMs. Release 1.2
had 17,036 cells in the partition (15 clock gates, 302,063 um2) and 21,012 in
the top. At 128 lags the partition has 18,502 cells with 3,455 registers and
256 clock gates (329,350 um2), and the top 20,791.

The correlator is hardened because it is the part that repeats.
Four identical units of 120 lags follow the grouping of the multichannel
correlator paper (*Efficient Implementation of a Multichannel High-Speed
Correlator*, sections "Speed of Operation and Component Grouping" and
"Packaging"), where 1,024 channels are built as four units of 256, each with
an accumulator memory. The partition contains the lag array
(``dtl_corr_group``, 15 groups of 8 ``dtl_corr_lag``), the sweep
(``dtl_corr_sweep``), the readout (``dtl_corr_readout``) and the two banks
(``dtl_corr_bank`` around ``dtl_sram_2p_256x32``). The top contains the
synchronizers, the APB slave and register file, the datapath (input,
gain multiplier, delay memory, coefficient control, interpolator and output),
the period controller, the readout controller, the discriminator, the loop
filters, and one set of transport registers (``dtl_corr_link``) above each
partition.

Three rules keep the partition boundary simple to time:

* Every signal port of ``dtl_corr`` is registered inside it, so every path
  between the levels runs from flop to flop.
* The lag chain passes from ``lag_out`` (the chain flops of lag 119) of one
  instance straight into the chain flops of lag 0 of the next.
* One pin assignment and one abstract serve all four instances, which are all
  placed in R0.

The area of the partition is set by its flops. Each lag has three chain flops
and two 10-bit counters, 23 flops, which gives 2,760 of the 3,253 registers.
The counter width follows from the sweep interval, as the VLBA correlator memo
on accumulators and prescalers derives in its section "High-speed Accumulator
Length". Every flop becomes a scan flop, which is why the floorplan counts
flops at the area of their scan equivalent.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 7.52 ns
     - 40 ns
     - converter sample clock, both levels, south edge of the top
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB clock, north edge, top only, asynchronous to ``clk``

Both levels use a setup uncertainty of 0.22 ns, a hold uncertainty of 0.05 ns,
and a derate of 0.95 early and 1.05 late on cell and net delays. Setup is
signed off at the slow corner (1.08 V, 125 C) and hold also at the fast corner.

The constraints ``constraints/bislig_dtl.sdc`` and ``constraints/dtl_corr.sdc``
serve three modes, chosen by ``SIGNOFF_MODE``:

=========  ===========  =============  ==========================================
mode       ``scan_en``  ``test_mode``  use
=========  ===========  =============  ==========================================
``func``   0            0              functional sign-off
``shift``  1            1              scan shift sign-off, both clocks at 25 MHz
(unset)    free         0 (top only)   the layout flow, functional budgets
=========  ===========  =============  ==========================================

The layout flow leaves ``scan_en`` free so that shift paths are repaired for
hold as well. At the top it holds ``test_mode`` at 0, because the reset bypass
would otherwise be repaired against a 3.0 ns input budget that no reset tree
can meet. Those paths are timed in ``shift`` at 40 ns.

Each reset is asserted asynchronously and released through a synchronizer of
its own clock. ``rst_n`` reaches the main domain's core, all of it but the east
output registers, through a second synchronizer and two flops without reset, so
that the core enters
reset at one ``clk`` edge and no register behind an SRAM pin samples a value
that ``rst_n`` changed between edges. The only crossing between the clocks is
the APB handshake.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - instance
     - clock
     - function
   * - ``u_main_reset``
     - ``clk``
     - releases ``rst_n`` after two edges (``stage``, the first on ``clk``
       through the clock gate ``u_release_gate``, open only while the core
       is in reset), and takes its fall to a ``clk`` edge through a second
       synchronizer (``u_catch``) and the two flops of ``u_assertion``. The
       release stages reset the east output registers, and together with
       the second flop of ``u_assertion``, which holds the reset high while
       the domain runs, the rest of the top's ``clk`` domain and all four
       partitions.
   * - ``u_apb_reset``
     - ``pclk``
     - releases ``presetn`` after two edges.
   * - ``u_main_view``
     - ``pclk``
     - the main reset as the APB side sees it, followed by one register
       without reset in ``u_apb``.
   * - ``u_regs.u_request_sync``
     - ``clk``
     - two flops for the APB request. They reset to 1 to keep a request
       that straddles a main reset from arming the main side.
   * - ``u_apb.u_acknowledge_sync``
     - ``pclk``
     - two flops for the acknowledge, without reset.

In test mode the reset synchronizers pass the port straight through, so
the tester controls the resets directly. Address, write data, direction and
read data stay in registers for the whole handshake, and the paths between the
two clocks are bounded by a ``set_max_delay`` of 7.52 ns from register to
register with hold disabled. The reset pins are bounded to 7.52 ns from the
pin, since in test mode they reach every register through the bypass.

Because the flow holds ``test_mode`` low, the top builds its reset trees for
the bypass in a pass of its own. ``flow/scripts/cts_repair.tcl`` repairs setup
a second time after the clock tree with ``test_mode`` high
(``REPAIR_TEST_MODE`` in ``flow/bislig_dtl/cts.mk``) and then repairs hold
again with it low. In that pass the bypass into the reset pins of the four
copies (``BYPASS_PARTITION_PINS``) is bounded to the period less the
partitions' clock insertion at the slow corner (``BYPASS_PARTITION_INSERTION``).
It was 1.60 ns in S16 and S21, which gives 7.52 - 1.60 = 5.92 ns. The spare
islands of release 1.4 took the released partition's insertion to about
1.67 ns, and the setting is now 1.90 ns, which keeps the 0.23 ns that release
1.3's partition had left below 1.60 ns. The partition's
timing view counts its clock insertion out of the setup arc of its ``rst_n``
pin, while the reset's bound ignores clock latency. Through the views alone the
top's part of the bypass could therefore run too long by that insertion, which only flat
timing shows. The bound is removed again before hold repair. If the
partition's clock tree changes, the setting must follow its insertion.

The top of run 15 was laid out before this bound existed. Its sign-off S17
passed with +0.73 ns at the reset pins of ``u_corr1`` and ``u_corr2``, but
flat timing in the ``make signoff`` of S17 found the reset at their registers
at 7.93 ns, 0.618 ns over the bound at the slow corner. Run 16 is the same top
laid out again with the bound, on the unchanged partition of run 14.

The release's ``make signoff`` confirms the fix. Its repair pass ends 0.26 ns
short of the 5.92 ns bound at ``u_corr0/rst_n`` on estimated wires
(``flow_cts.log``), but flat timing of the routed layouts meets the 7.52 ns
bound with +0.262 ns at the slow corner, into ``u_corr0``, and with +0.219 ns
on the filled parasitics of fill timing. The top's own sign-off reads
+1.60 ns at that pin (S22), so only flat timing shows this margin.

Scan and clock gating
---------------------

Every flop is a scan flop. Synthesis maps to the kit's plain flops, all of
which have an asynchronous reset. The pin is tied high in the registers
without reset and in those that take ``rst_n`` at clock edges. Among the first
are the APB slave's address, data and acknowledge flops, the main side's read
data, the main reset generator's assertion flops and the partition's registers
at the bank SRAMs' pins, whose sources the core reset clears just after an
edge, and among the second the top's registers that drive the coefficient
SRAM's pins. Neither kind lets a main reset change an SRAM pin between edges. ``flow/scripts/scan_swap.tcl`` replaces each flop by its scan
equivalent (``sg13g2_sdfrbpq_1`` or ``_2``) after the floorplan, with ``SCE`` on
``scan_en`` and ``SCD`` tied to its own ``Q``. At the end of global placement
``flow/scripts/scan_stitch.tcl`` stitches the chains that
``flow/NAME/place.mk`` lists, in a serpentine through the placed flops of each
clock. A chain keeps the flops of one clock branch together, and a lockup latch
(``sg13g2_dllrq_1``) holds the shifted bit for half a cycle where the chain
passes to another branch. The second stage of each synchronizer follows its
first, so that no chain ends on a first stage. No chain mixes clocks, and the
SRAMs are not on scan. The scan shift simulation of the routed netlists of
run 5 and run 13, and again of runs 14 and 16 in the release's ``make
signoff``, shifts through all 20 chains at 40 ns with no wrong bit.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 28 28

   * - level
     - chains
     - clock
     - ports
     - flops
   * - ``dtl_corr``
     - 4
     - ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 3,253, 813 or 814 a chain, 15 lockup latches
   * - ``bislig_dtl``
     - 16
     - ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chains 4N to 4N + 3 pass through ``u_corrN``
   * - ``bislig_dtl``
     - 3
     - ``clk``
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - the ``clk`` flops of the top, 757 to 760 a chain
   * - ``bislig_dtl``
     - 1
     - ``pclk``
     - ``scan_in[19]``, ``scan_out[19]``
     - the APB slave and its synchronizers, 85 flops in run 13

In shift mode every top port has 10 ns of the 40 ns period and every partition
port 12 ns. Each end of the lag chain gets about half of the period, 21 ns,
because the chain runs between two partitions.

The partition gates its counter clocks with ``dtl_clock_gate`` cells
(``sg13g2_slgcp_1``) in each group of 8 lags. Exactly one part of a lag's sign
product is zero, so in a valid cycle exactly one of its two counters steps. A
gate serves one part of ``GATE_LAGS`` neighbouring lags and is enabled by a
step of one of its counters (``GATE``). The group's copy of the sweep select
opens all of the group's gates while the sweep reads the group, since a swept
counter restarts even with a zero step, and ``test_mode`` opens them for scan
(``SCE``). This is the clock inhibit that the multichannel correlator paper
combines with the multiplier (section "Multiplier"). The chain flops shift every
cycle and are not gated. The top's one clock gate, ``u_main_reset.u_release_gate``,
clocks the main reset's first release stage only while the core is in reset.

``GATE_LAGS`` is 1 at 128 lags, a gate for each counter, 256 in all. At 120
lags the gates of all 240 counters cost about 6,600 um2 of synthesized cells,
where the locked outline of ``dtl_corr`` (1,160,000 um2 at the 48% start)
leaves about 5,200 um2 above release 1.2's synthesis. ``GATE_LAGS`` is
therefore 2 there, 120 gates, each clocking two counters of one part. Such a
gate passes a clock in about three quarters of the valid cycles, against half
for a gate per counter (``runs/power.rst``).

Scan stitching keeps each gate's flops together in a chain and orders the gated
branches in a serpentine through their centres. A lockup latch is placed only
where a chain passes between the free branch and a gated one. Between two
gated branches the tree builder balances the clocks, and the flow repairs hold
in shift mode, so sign-off's shift-mode hold check judges those hops.

Partition floorplan
-------------------

The partition is sized from its synthesized netlist by
``python3 flow/floorplan.py dtl_corr build/dtl_corr/synth.v``, which writes
``flow/dtl_corr/outline.mk``.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - step
     - value
   * - cell area, flops at the area of their scan equivalent
     - 352,647 um2 (305,375 um2 as synthesized)
   * - macro area, 2 x 702.83 x 136.97 um
     - 192,533 um2
   * - spare islands, 7 of 272.16 um2 (section "Spare cells")
     - 1,905 um2
   * - core area at 48% utilization
     - 1,139,765 um2
   * - core width at a height of 1.30 times the width, on the 0.48 um site
     - 936.48 um (1,951 sites)
   * - core height, rounded up to whole 3.78 um rows
     - 1,217.16 um (322 rows)
   * - margins, 10 sites and one row
     - 4.80 um and 3.78 um
   * - die
     - 946.08 x 1,224.72 um
   * - starting utilization
     - 48.00%

The specification holds the outline as a goal: a die of at most 1,160,000 um2
(``die_area_um2``), against the 1,158,683 um2 of the die above (1,156,332 um2
in release 1.3, before the spare cells). Release 1.2's
synthesis (349,334 um2 at scan size, 302,063 um2 as synthesized) gave a die of
941.28 x 1,220.94 um (1,149,246 um2), and a die of the limit holds at most
about 354,500 um2 of cells at scan size. The counter gates of release 1.3 had
to fit in the 5,200 um2 between the two.

The aspect of 1.30 sets the shape of the top. Four partitions in a row with
the strip above them come to 2.46:1, close to the 2.5:1 that the outline asks
for. The 48% start leaves room for the broadcast trees and the hold buffers of
a wire-bound array.

The layout of record confirms the sizes. Run 5 has a core of 931.68 x
1,213.38 um and 1,130,482 um2. Sign-off runs S16 and S21 of the filled
layout (run 14) read a utilization of 50.5% after routing, with 378,126 um2 of
cells and 192,533 um2 of SRAMs. The clock tree adds 761 cells and hold
repair 125 buffers, and global routing ends with no overflow.

SRAM stack
~~~~~~~~~~

``flow/dtl_corr/floorplan.tcl`` finds the two banks by their generate index
and stacks them at the south, centred on the site grid at x = 119.04 um:

=======  ===========  ===========  ==============================
bank     orientation  lower edge   pins
=======  ===========  ===========  ==============================
1        MX           3.78 um      along its north edge, facing up
0        R0           219.24 um    along its south edge, facing down
=======  ===========  ===========  ==============================

The two pin rows face a read-add-write channel of 78.49 um, which is the
80 um target rounded to whole rows. A halo of 5 um on the pin side and 2 um
elsewhere keeps cells off the SRAMs, which leaves 68.49 um of rows in the
channel.

The SRAM decides this arrangement. Its slow-corner Liberty in the kit gives a
clock-to-output time of 5.1 to 5.6 ns, depending on clock slew and load, and
with the late derate the floorplan report (``2_floorplan_final.rpt``, ideal
clocks) shows the read data at 5.52 ns of the 7.52 ns period, with 1.58 ns of slack into a
register at the pin. A read must therefore be captured at the pin with no logic
in between. Every signal pin of the macro lies on one edge, with the 32 data
bits spread over about 680 um. Because MX mirrors bank 1 only in y, bit ``k``
of both banks lies at the same x on either side of the channel, and the capture
registers and the adder of each bit sit between them. The pipeline reads port A
at edge ``r``, captures at ``r`` + 1, registers the sum at ``r`` + 2 and writes
port B at ``r`` + 3, all inside the channel. The registered sum plays the part
of the hold register between adder and write in the multichannel correlator
paper (section "Low-Speed Accumulator").

The same Liberty gives hold times of up to about 1.2 ns on the data pins, so
the write data misses hold at placement, where the clocks are ideal. The
repair after the clock tree puts the delay cells in the rows of the channel.
The least hold slack of sign-off runs S16 and S21 is +0.0546 ns at the fast
corner, from ``u_sweep.write_data[29]`` to pin ``B_DIN[29]`` of ``g_bank[0]``,
and flat timing of the release layouts reads the same path at +0.0547 ns.

Lag array
~~~~~~~~~

The lag array fills the 859 um of rows above the stack and the strips of about
112 um on either side of it. Lag 0 lies at the west and lag 119 at the east,
which ``check_floorplan.py`` confirms from the chain flops of the first and
last group (x = 64 um and 783 um). Each group keeps a copy of the broadcast
signs, the broadcast valid bit and the sweep select, so no single register
drives the whole array.

Partition timing
~~~~~~~~~~~~~~~~

The table gives the slack of run 5 in functional mode at each stage, setup at
the slow corner and hold at the fast one, and the figures of sign-off runs S16
and S21 of the filled layout (run 14) over all modes and corners. The two runs
read the same figures.

================================  =========  ===  =========
stage                             WNS (ns)   TNS  hold (ns)
================================  =========  ===  =========
placement, ideal clocks           0 (+0.38)  0    -0.23
clock tree, estimated wires       0 (+0.77)  0    +0.10
routed, extracted wires           0 (+0.97)  0    +0.07
sign-off S16, S21                 +0.954     0    +0.0546
================================  =========  ===  =========

In S21, as in S16, the worst path is the recovery from ``rst_n`` to the lag
counters (+0.954 ns). The worst setup path runs from
``u_sweep.capture_first`` to ``u_sweep.write_data[29]`` through the
read-add-write adder (+1.057 ns). No pin exceeds its slew, capacitance or
fanout limit.

Partition pins
~~~~~~~~~~~~~~

``flow/dtl_corr/pins.tcl`` places the pins relative to the core and the SRAM
stack that it finds in the database.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - edge
     - pins, in order along the edge
     - layer
     - position
   * - north
     - ``rd_data[31:16]``, ``rd_en``, ``rd_addr[7:0]``, ``clk``, ``rst_n``,
       ``bc_sgn[1:0]``, ``bc_valid``, ``bc_pass``, ``bc_first``, ``bc_bank``,
       ``rd_valid``, ``rd_data[15:0]``
     - Metal4
     - 50 pins at a 17.11 um pitch, ``clk`` at x = 470.64 um, the middle
   * - west
     - ``lag_in[2:0]``
     - Metal3
     - y = 786.69 um, 2.1 um pitch
   * - east
     - ``lag_out[2:0]``
     - Metal3
     - y = 786.69 um, 2.1 um pitch
   * - south
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``sweep_rev``
     - Metal4
     - centred at x = 61.92 um, 6 um pitch
   * - south
     - ``scan_out[3:0]``
     - Metal4
     - centred at x = 879.18 um, 6 um pitch

One assignment holds in all four contexts because all instances are the same
abstract in R0 at the same height. With the chain pins halfway up the lag
array, ``lag_out`` of one instance faces ``lag_in`` of the next straight across
the channel. The north pins face the transport registers above each instance,
with the broadcast and reset pins next to ``clk`` because they fan out over the
whole array. The test pins face the top's scan ports directly below.

``make check-contexts`` (``scripts/check_contexts.py``) proves this on the
routed top. It follows every pin of every instance through the top's buffers
and inverters to the register, port or tie cell at its far end and compares
the four instances. ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` must
reach the same source in all four. The transport, readout and scan pins must
reach the instance's own transport registers ``g_link[N]`` and scan ports
``scan_in[4N + b]`` and ``scan_out[4N + b]``, and the lag chain the
neighbouring instance. Beyond that, the contexts may differ only in what
drives ``lag_in`` of ``u_corr0`` (the interpolator's ``chain_out``
register), in the unloaded ``lag_out`` of ``u_corr3`` and in the value of the
``sweep_rev`` strap, which must match the RTL. On the top of the release all
67 signal pins of the four instances pass, and ``make signoff`` runs the check
with the project's other checks (``runs/contexts.rst``).

Top floorplan
-------------

``python3 flow/floorplan.py bislig_dtl`` derives the top outline from the
partition outline and writes ``flow/bislig_dtl/outline.mk``:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - step
     - value
   * - four partitions of 944.16 um and three channels of 83 sites (39.84 um)
     - 3,896.16 um
   * - on each side, the keep-out rounded down to 10 sites (4.80 um) and the
       core margin (31 sites, 14.88 um)
     - 19.68 um
   * - die width
     - 3,935.52 um
   * - core margin (3 rows) and 4 rows below the partitions
     - 26.46 um, the partitions' lower edge
   * - that edge, the partition height, a 55 um band and the 290 um strip
     - 1,596.18 um
   * - die height, rounded up to whole rows
     - 1,598.94 um (423 rows)
   * - aspect
     - 2.46:1
   * - core
     - 3,905.76 x 1,576.26 um, 6,156,492 um2

This outline is frozen too, and the specification holds the top to a die of
at most 6,320,000 um2 (``die_area_um2``), against the 6,292,660 um2 above
(release 1.2's die was 3,924.00 x 1,595.16 um, 6,259,408 um2).

The partitions are placed in R0 at x = 19.68, 1,003.68, 1,987.68 and 2,971.68
um, a pitch of 984.00 um, with ``u_corr0`` at the west. A keep-out of 5 um
surrounds each, and the rows are cut 5 um from the macros. The core margin is
at most 14.88 um, and the channels keep 29.84 um of rows between the keep-outs
for the clock trunk and the hold cells of the lag chain. A channel of 39.84 um
meets the 40 um limit, and the power grid still divides the partition pitch.
The floorplan check of run 13 reads channels of 39.84 um.

Above the partitions 336.42 um of rows remain. The three top SRAMs hang from
the north edge of the core in R0, with their pins facing south into the
strip:

=====================================  ============  ============  ============
SRAM                                   x             lower edge    rows below
=====================================  ============  ============  ============
delay memory, even entries             414.72 um     1,446.85 um   189.45 um
delay memory, odd entries              1,137.60 um   1,446.85 um   189.45 um
coefficients                           1,860.48 um   1,465.04 um   207.64 um
=====================================  ============  ============  ============

They start 400 um east of the core edge, with 20 um between them, a 5 um halo
on the pin side and 2 um at the ends. From west to east the strip holds the
input registers and the gain multiplier, the delay SRAMs with their capture
registers, the bank multiplexer and window, the interpolator under the
coefficient SRAM, and then in the 1,452.16 um east of it the period
controller, readout multiplexer, discriminator and loop filters, the APB block
under its pins and the output registers at the east edge. The transport
registers of each partition sit just above it.

Counted from ``build/bislig_dtl/synth.v`` as ``flow/floorplan.py`` counts
them, the top's own cells take 324,984 um2 at scan size, and cells and macros
together cover 84.7% of the core. After placement in run 13 the floorplan
check reads 346,719 um2 of own cells, 29.8% of the rows that the macros and
their keep-outs leave free, against an accepted 15 to 55%. Sign-off run S22
reads 366,159 um2 of cells after routing and 85.4% of the core covered.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - edge
     - pins
     - layer
     - position
   * - west
     - ``w_ref_valid``, ``w_ref_i``, ``w_ref_q``, ``w_fb_valid``, ``w_fb_i``,
       ``w_fb_q`` (50)
     - Metal3
     - centred on the strip at y = 1,450.16 um, 4.2 um pitch
   * - east
     - ``e_*`` in the same order (50)
     - Metal3
     - as on the west edge
   * - north
     - APB4 with ``pclk`` and ``presetn`` (90)
     - Metal4
     - centred at x = 3,183.12 um, east of the coefficient SRAM, 6 um pitch
   * - south
     - ``rst_n``, ``scan_en``, ``clk``, ``test_mode``
     - Metal4
     - in the channel between ``u_corr1`` and ``u_corr2``, ``clk`` at its
       centre (x = 1,962.24 um)
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Metal4
     - straight below the scan pins of each partition
   * - south
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - Metal4
     - centred in the channels west of ``u_corr1`` and east of ``u_corr2``

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters at the centre of the middle channel, and its trunk runs north
through that channel to the strip. From there it branches to the strip and to
the ``clk`` pins of the four partitions, at x = 490.32, 1,471.44, 2,452.56 and
3,433.68 um on their north edges. The branches to ``u_corr0`` and ``u_corr3``
are about 1 mm longer than those to ``u_corr1`` and ``u_corr2``, and the tree
must balance them, because the budgets allow 0.10 ns of skew between instances.
Each partition builds a tree from its north pin. ``pclk`` enters with the APB
pins and serves only the APB block.

Both trees are built with a bound of 0.15 ns on their skew. In run 5 the
partition's tree has 761 cells. In run 13 the top's tree has 511 buffers on
``clk`` and 15 on ``pclk``, and it reaches the partitions' clock pins at 1.37
to 1.42 ns at the slow corner. Flat timing of the release layouts, run in
its ``make signoff``, gives the insertion of ``clk`` at the registers:

=============  ==================  ======  ==================  ======
registers      slow, range (ns)    spread  fast, range (ns)    spread
=============  ==================  ======  ==================  ======
top's own      2.808 to 2.922      0.114   1.218 to 1.268      0.050
four copies    2.766 to 2.960      0.168   1.232 to 1.313      0.072
both levels    2.766 to 2.960      0.195   1.218 to 1.313      0.095
=============  ==================  ======  ==================  ======

The mean insertion of the four copies lies between 2.840 and 2.866 ns at the
slow corner and between 1.277 and 1.286 ns at the fast one, so the instances
differ by at most 26 ps, within the 0.10 ns of the budgets. The top's own
registers (mean 2.879 ns, in S22 as well) are clocked 13 to 39 ps after the
copies at the slow corner. The spread of the copies is that of each one alone.
``pclk`` reaches its 85 registers at 0.31 ns with 8 ps of spread. Before the
fill (S5 and S11) the whole spread was 0.275 ns at the slow corner.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - signal routing
     - power
   * - ``dtl_corr``
     - Metal2 to Metal5, with Metal1 for cell pins
     - Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps over the
       whole core, which are the supply pins
   * - ``bislig_dtl``
     - Metal2 to TopMetal1
     - Metal1 rails, Metal5 over the SRAMs, TopMetal1 pairs, TopMetal2 straps,
       which are the supply pins and carry power only

Metal1, Metal3, Metal5 and TopMetal2 run east to west, and Metal2, Metal4 and
TopMetal1 north to south. Signal pins use Metal3 on the west and east edges and
Metal4 on the north and south edges. ``flow/scripts/make_tracks.tcl`` puts
Metal1 to Metal5 on the 0.48 um site and 0.42 um grid, and
``flow/scripts/fastroute.tcl`` lowers the global routing capacity by 65% on
Metal2, 50% on Metal3 and 15% on the higher layers. Global routing ends with
no overflow and detailed routing with no violation at both levels (runs 5 and
13), and no signal of the partition is routed above Metal5 (S16, S21).

Power grid
----------

The partition grid (``flow/dtl_corr/pdn.tcl``) has Metal1 rails 0.44 um wide,
TopMetal1 straps 2.2 um wide every 50.4 um over the whole core with via stacks
down to every rail, and Metal5 straps 2.0 um wide every 20 um over each SRAM,
crossing its vertical Metal4 supply pins and joining the TopMetal1 straps.
The SRAM array supply ``VDDARRAY!`` is tied to ``VDD``. In the routed
partition both supply nets are connected in one piece, as the grid checks of
sign-off runs S16 and S21 report.

The top grid (``flow/bislig_dtl/pdn.tcl``) has Metal1 rails, TopMetal1 pairs
2.2 um wide with 10 um between them, TopMetal2 straps 4.0 um wide every 60 um
at an offset of 20 um, and Metal5 straps over its SRAMs. The pair pitch is the
partition pitch divided into 16, 61.32 um, with an offset of 39.00 um that
puts one pair at the middle of each channel, because the rows there have no
other way to the grid. The TopMetal2 straps join the partitions' TopMetal1
pins where they cross them.

The 3% static drop per rail is shared between the levels, 1.5% inside the
partition and 1.5% in the top, for each of ``VDD`` and ``VSS``. The two drops
add, because a cell in a partition sees the drop of the top's grid at the
partition pins plus the drop of the partition grid. Both sign-off limits hold
1.5%. The static drops measured in sign-off are:

=========  ==========  =========  =======================================
level      ``VDD``     ``VSS``    run
=========  ==========  =========  =======================================
partition  0.058%      0.050%     S16, S21
top        0.083%      0.134%     S22, fed at every TopMetal2 strap pin
both       0.141%      0.184%     sum of the two
=========  ==========  =========  =======================================

The kit's SRAM Liberty gives scalar power values, and the drop is computed
from the power of the typical corner, so the SRAM part of these figures
remains an estimate. So does the power, which S22 gives as 178.7 mW for the
block at the typical corner on the testbench's workload, 152.5 mW of it in the
macros, and S16 and S21 as 35.8 mW for each partition.

Fill
----

Both levels are filled in the flow, so that the kit's density rules pass on
each GDS and on the chip that holds the block. Activ and GatPoly come from
cells: ``flow/scripts/decap_fill.tcl`` places decap cells (``sg13g2_decap_8``
and ``sg13g2_decap_4``) in every gap of the rows ahead of detailed routing, and
fill cells in the gaps too narrow for them. Decap cells placed after routing
can break M1.b, and before it the router keeps its wires clear of them.

Metal fill is added in the final stage by ``flow/scripts/metal_fill.tcl``,
with the flow's density fill and the rules in ``flow/fill.json``. The
platform's own fill rules keep 1.0 um from wires and 1.2 um between shapes of
2 x 5 um, which left Metal2 of the partition at 23% in a trial. The project's
rules take the kit's spacings instead: 0.42 um to wires (MFil.c) and 0.8 um
between shapes of 5 x 2.4, 2 x 2 and 1 x 1 um on Metal1 to Metal5, and 3 um
(TM1Fil.c, TM2Fil.c) around squares of up to 10 um on the top metals. The fill
is in the database, so the DEF, the GDS and the router's checks all see it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - layer
     - ``dtl_corr``
     - ``bislig_dtl``
   * - Metal1 to TopMetal1
     - the whole core
     - its own area, none over the partitions, which carry their own
   * - TopMetal2
     - the core less a lane over each of the top's straps
     - its own area

The top's TopMetal2 straps cross each partition at the same place, 4 um wide
every 30 um from 2.88 um above the partition's lower edge, because all four
stand at y = 26.46 um. The partition's fill leaves a 5 um lane over each strap
(``FILL_LANES`` in ``flow/dtl_corr/route.mk``) and keeps 3 um from it, so
the straps and their vias to the partition's TopMetal1 pins meet no fill. The
partition's abstract leaves TopMetal2 open for the same reason, and the top
routes no signal on TopMetal2. If the top's grid or the partitions' row
moves, the lanes must move with it.

Sign-off checks the kit's density rules at both levels (``[decks] density``).
Both GDS files pass them, the partition's in S16 and S21 and the top's in
S22, with these densities over the die:

=========  ==================  ====================  ============
layer      ``dtl_corr`` (S21)  ``bislig_dtl`` (S22)  kit's range
=========  ==================  ====================  ============
Activ      40.57%              38.92%                35 to 55%
GatPoly    26.97%              26.17%                at least 15%
Metal1     41.61%              41.14%                35 to 60%
Metal2     40.22%              40.41%                35 to 60%
Metal3     41.70%              41.06%                35 to 60%
Metal4     47.36%              47.12%                35 to 60%
Metal5     54.23%              50.97%                35 to 60%
TopMetal1  38.54%              38.38%                25 to 70%
TopMetal2  37.55%              49.67%                25 to 70%
=========  ==================  ====================  ============

The partition's sign-off also runs the kit's extra rules, which pass in S16
and S21. The top's sign-off leaves them out, and runs of them by hand on the filled
tops of runs 15 and 16 found no marker (record *Extra DRC rules at the top*).
A stricter copy of the kit's antenna deck, which counts a diode only where it
is joined at or below the layer being judged, runs in ``make signoff`` at all
four levels (``make antenna-strict``). It found no marker on any of release
1.4's layouts (record *Stricter antenna check*).

Spare cells
-----------

Every level carries islands of spare cells in its base layers, so that a later
change of function can be made in the metal and via layers alone. An island
holds the cells that a loop or register change usually needs: a register bit
with its set, clear and readback, an inverted or qualified condition, a
retimed signal or a buffered net.

===================  =====  ==================================================
cell                 count  connection
===================  =====  ==================================================
``sg13g2_sdfrbp_1``  2      D low, RESET_B high, CLK on ``clk``, scan in chain
``sg13g2_nand2_1``   2      inputs low
``sg13g2_nor2_1``    2      inputs low
``sg13g2_inv_1``     2      input low
``sg13g2_mux2_1``    1      inputs low
``sg13g2_xor2_1``    1      inputs low
``sg13g2_a21oi_1``   1      inputs low
``sg13g2_o21ai_1``   1      inputs low
``sg13g2_buf_4``     1      input low
``sg13g2_tielo``     3      8 loads each
``sg13g2_tiehi``     1      the two RESET_B pins
===================  =====  ==================================================

The island's 26 tied inputs need at least four ties, because the kit's
Liberty allows 8 loads on each. By the typical Liberty's areas the island
covers 272.16 um2, in two rows of 32.2 and 39.8 um. Its instances are named
``spare_<island>_<cell>`` (``spare_3_flop_0``, ``spare_3_nand2_1``,
``spare_3_tielo_2``) and its tie nets ``spare_<island>_low_<n>`` and
``spare_<island>_high``.

``flow/scripts/spare_islands.tcl`` creates the islands at the end of global
placement, ahead of the scan stitching, and fixes them in place. Each island
goes to the clear spot nearest its site, stepping 10 um across and a row up
or down, clear of the SRAMs' halos and the keep-outs. Detailed placement then
moves the other cells off them. The gates and ties are don't-touch, so that
repair neither sizes, removes nor uses them. The spare flops are not, because
scan stitching and the tree builder must reconnect their pins. They join the
chains like any other flop on the free branch of ``clk``, and the tree builder
balances them, so an ECO that takes one connects no clock. No island is on
``pclk``: the register file, the loops and the readout run on ``clk``.

The floorplan script derives the count and the sites. In the partition the
spare area enters the 48% start, and the count is the largest for which both
the partition's die and the top built from four of them stay within their
limits. At the top the islands take 2% of its own cell area in the strip's
rows, which are about 30% used, and the die does not change.

===================  =======  ==========  ====================  ============
level                islands  spare area  die (um2)             limit (um2)
===================  =======  ==========  ====================  ============
``dtl_corr``         7        1,905 um2   1,158,683             1,160,000
``dtl_corr_l128``    34       9,253 um2   1,230,805             1,240,000
``bislig_dtl``       24       6,532 um2   6,304,940             6,320,000
``bislig_dtl_l128``  23       6,260 um2   6,642,546             6,650,000
===================  =======  ==========  ====================  ============

An eighth island at 120 lags would make the partition 1,162,259 um2, and a
35th at 128 lags the top 6,657,886 um2, so the partition binds in the
released build and the top in the derivative.

The sites are denser where the control logic lies. In the partition the
first sites go to the read-add-write channel between the SRAMs and the space
above the stack, where the sweep and readout control are placed, and to the
input registers along the north edge. The rest form a grid over the lag
array. At the top, half of the islands stand in three rows among the register
file, the loops, the readout and the APB slave, east of the SRAMs around the
APB pins, and the other half in two rows under the SRAMs along the datapath.
No island stands in the channels between the partitions. The sites and the
count are in each level's ``outline.mk`` (``SPARE_SITES``, ``SPARE_ISLANDS``),
and the integration notes list every island.

The equivalence netlists of every stage leave out each spare whose inputs are
all on its island's ties, and bridge the chain through an unused spare flop
as at a lockup latch. A spare that an ECO has joined to the logic stays in.
The floorplan check holds each island's cells, fixed status, site, ties and
clock on the placed and the routed layout (``--islands``), and
``make check-islands-fixture`` shows it failing on four spoiled placements.

Data path along the strip
-------------------------

A sample at the west ports in cycle ``n`` leaves the east ports in cycle ``n``
+ 9 + ``D``, and the feedback in ``n`` + 9. The strip is about 3.9 mm long and
the number of stages is fixed. The distance must therefore be covered by the
stages that carry no SRAM access and no arithmetic. The positions below follow
from the floorplan, and the distances are those of the outline.

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - edge
     - reference path
     - place, x in um
     - what bounds the stage
   * - 1
     - input register
     - west of the delay SRAMs
     - 3.4 ns input delay, 3.9 ns left from pin to register
   * - 2
     - SRAM write, bypass register
     - write pins at 424 to 1,831
     - longest hop about 1.8 mm, against a setup time below zero
   * - 2 + ``D``
     - SRAM read
     - delay SRAMs
     - address from ``D`` and the write pointer
   * - 3 + ``D``
     - capture at the pins
     - at each SRAM
     - 5.3 ns clock-to-output, no wire
   * - 4 + ``D``
     - bank multiplexer, window tap 0
     - near x = 1,850
     - about 1.4 mm from the west end of the even SRAM
   * - 5 + ``D``
     - window tap 1
     - interpolator, 1,860 to 2,457
     - local
   * - 6 + ``D``
     - eight products
     - interpolator
     - 12 x 12 multiply
   * - 7 + ``D``
     - sum, round, saturate
     - interpolator
     - adder tree
   * - 8 + ``D``
     - transport register
     - east half
     - about 0.8 mm
   * - 9 + ``D``
     - east output register
     - east edge
     - about 0.9 mm, 3.0 ns output delay

Nine stages suffice because no stage that reads an SRAM or does arithmetic also
has to cross distance. Five stages carry the wire, and the longest hop is the
write data from the input register to the far end of the odd delay SRAM. The
SRAM's setup time on its data and address pins is below zero in the kit's
Liberty, which leaves that hop the whole period. ``flow/budgets.toml``
estimates 1.60 ns for a register and 2 mm of wire, so no hop should need more
than about 1.5 ns. The feedback path reaches the same length with its input
register, two multiply stages, five transport registers and the east output
register. Spread evenly, the transport registers leave about 0.7 mm for each
hop.

Every stage closes in the layout. The worst functional path of the top of
release 1.0 (run 16) in sign-off run S22 has +0.409 ns of setup slack at the
slow corner. It is the read of delay SRAM 1 into
``u_datapath.u_delay.capture[1][15]``, which the SRAM's clock-to-output time
sets. The next is a loop filter product, from
``u_discriminator.gain_error[1]`` to ``u_loops.product_q[23]`` (+0.534 ns).
Before the fill, S11 read +0.422 ns, from ``u_readout.words[128]`` to
``u_discriminator.late_magnitude[31]``. The integration notes give the slack
of every stage of the strip in S22.

Global placement ends by putting each register that takes an SRAM output
under its pin (``flow/scripts/capture_at_pins.tcl``). Left to itself, the
placer pulls these registers toward the bank multiplexer, and with the spare
islands of release 1.4 it left one 0.7 mm from its pin, at +0.139 ns. The top's
repairs work every path below 0.3 ns (``SETUP_SLACK_MARGIN``), and after
routing both tops size cells against the hand-off's corner extraction rules up
to +0.30 ns (``flow/scripts/eco_setup.tcl``), because those rules read the long
wires of the strip up to 0.4 ns slower than sign-off's extraction.

Two top paths cross the strip in one cycle. The delay register reaches the
read address pins of both delay SRAMs through a 9-bit subtraction, with
+1.573 ns of setup slack in S22. The chain input from the
interpolator's rounding stage to ``lag_in`` of ``u_corr0``, about 2.7 mm away
along the outline, has +3.74 ns of setup slack at the slow corner and +0.74 ns
of hold slack at the fast one in flat timing of the release layouts.

The testbench measures a reference latency of 9 cycles and a feedback latency
of 9 cycles in sign-off runs S21 and S22, with every run passing.

Loop update schedule
--------------------

A loop update takes effect 13 cycles after the last accumulator write, against
a limit of 18, which leaves 5 cycles of margin. The readout takes the same
number of edges for all four instances:

=========================  ====================================================
edge after the request     step and place
=========================  ====================================================
``q``                      request leaves the readout controller in the strip
``q`` + 1                  transport register above the instance
``q`` + 2                  partition input register at its north pins
``q`` + 3                  read on port A, address pins at the middle of the
                           stack below the north pins
``q`` + 4                  capture at the SRAM pins
``q`` + 5                  ``rd_data`` register at the north pins
``q`` + 6                  transport register above the instance
``q`` + 7                  readout multiplexer register in the strip
=========================  ====================================================

The longest hops are the request and the returning word between the readout
controller, east of the coefficient SRAM, and the transport registers of
``u_corr0``, each about 2 to 2.7 mm in one cycle. Both lie inside the top,
where the readout requests keep +3.081 ns of setup slack and the readout
multiplexer +0.863 ns (S22), so no extra register is needed. One more register
in each direction would have cost 2 of the 5 cycles of margin and changed the
13 cycles of the specification. The testbench measures a loop update of 13
cycles in sign-off runs S21 and S22.

Port budgets of the partition
-----------------------------

The budgets below are the specification's locked limits in
``signoff/dtl_corr.limits.toml`` and ``signoff/dtl_corr.toml``, repeated in
``constraints/dtl_corr.sdc``. A budget is the time that the outside takes from
the mean clock arrival at the partition's registers. Each input is driven by
``sg13g2_buf_4`` and each output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 10 19 19 20

   * - ports
     - direction
     - ``func`` min, max
     - ``shift`` min, max
     - inside, ``func``
   * - ``rst_n``
     - in
     - 0, 3.0 ns
     - 0, 12 ns
     - 4.3 ns
   * - ``bc_*``, ``rd_en``, ``rd_addr``
     - in
     - 0, 3.5 ns
     - 0, 12 ns
     - 3.8 ns
   * - ``rd_data``, ``rd_valid``
     - out
     - -0.10, 4.0 ns
     - -0.10, 12 ns
     - 3.3 ns
   * - ``lag_in``
     - in
     - -0.10, 4.5 ns
     - -0.10, 21 ns
     - 2.8 ns
   * - ``lag_out``
     - out
     - 0, 4.5 ns
     - 0, 21 ns
     - 2.8 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 0, 4.5 ns
     - 0, 12 ns
     - 2.8 ns
   * - ``scan_in``
     - in
     - -0.10, 3.5 ns
     - -0.10, 12 ns
     - 3.8 ns
   * - ``scan_out``
     - out
     - -0.10, 3.5 ns
     - -0.10, 12 ns
     - 3.8 ns
   * - ``sweep_rev``
     - in
     - 0, 3.0 ns
     - 0, 12 ns
     - 4.3 ns

The inside part is what the budget leaves of the period less the setup
uncertainty, 7.30 ns in ``func``. A minimum budget of -0.10 ns carries the
clock skew between an instance and the top or its neighbour.

A crossing path closes when the inside parts at its partition ends, the top's
part and the skew fit within 7.30 ns. Its hold margin is the top's part at the
fast corner, less the skew and the minimum budgets, plus one hold uncertainty
for a path between two partitions, because each partition checks hold with its
own. ``flow/budgets.toml`` holds the top's parts, and ``make budgets``
(``scripts/check_budgets.py``) sums them. It passes 18 of 18 rows. The top's
parts in it are estimates, which the flat timing below replaces with
measurements:

===============  =======================  ====  =====  =====  ====
crossing         worst ports              sum   limit  slack  hold
===============  =======================  ====  =====  =====  ====
lag chain        ``lag_out``, ``lag_in``  6.00  7.30   1.30   0.07
chain input      ``lag_in``               4.50  7.30   2.80   0.15
broadcast        ``bc_bank``              4.70  7.30   2.60   0.05
readout request  ``rd_addr``              4.70  7.30   2.60   0.05
readout data     ``rd_data``              4.10  7.30   3.20   0.05
reset            ``rst_n``                6.60  7.30   0.70   0.20
scan enable      ``scan_en``              7.10  7.30   0.20   0.20
scan input       ``scan_in``              7.20  7.30   0.10   0.02
scan output      ``scan_out``             7.20  7.30   0.10   0.02
===============  =======================  ====  =====  =====  ====

In ``shift`` each crossing has at least 0.70 ns of slack (scan enable) out of
39.78 ns. The routed partition meets its side of the reset budget with
0.954 ns to spare (S16, S21).

Flat timing of the release layouts, in the release's ``make signoff``
(``build/flat/summary.txt``), times every crossing on the layouts, setup at
the slow corner and hold at the fast one, in functional mode. The integration
notes turn these figures into the measured sums of the budgets.

===========================================  ==========  =========
crossing                                     setup (ns)  hold (ns)
===========================================  ==========  =========
lag chain between instances                  +5.264      +0.465
lag chain to and from the top                +3.743      +0.742
broadcast (``bc_*``)                         +5.323      +0.191
readout requests (``rd_en``, ``rd_addr``)    +4.190      +0.236
readout data (``rd_data``, ``rd_valid``)     +3.295      +0.266
reset (``rst_n``)                            +1.162      +0.696
test ports and sweep strap                   +1.786      +0.177
===========================================  ==========  =========

All four sessions pass, both modes at both corners, with no failing endpoint.
In ``shift`` the reset through the bypass is bounded to 7.52 ns from
``rst_n`` to the registers of the copies, and it holds with +0.262 ns into
``u_corr0`` at the slow corner. Before the fill (S5 and S11) it held with
+0.489 ns, into ``u_corr3``. On the filled top of run 15 it failed by
0.618 ns into ``u_corr1`` and ``u_corr2`` (the ``make signoff`` of S17), which
led to the bound on the bypass in *Clocks, modes and resets*.

Fill timing (``build/fill-timing/summary.txt``) extracts both levels with
their fill and without it, and runs flat timing again on the filled
parasitics. At the slow corner the fill takes 0.072 ns of the top's worst
setup slack in functional mode (+0.480 to +0.408 ns) and 0.129 ns of the
partition's (+0.967 to +0.838 ns). Flat timing on the filled parasitics passes
in both modes, with +0.219 ns on the reset in ``shift``, and the worst hold
slack of each level grows.

Hold-critical chain crossings
-----------------------------

The lag chain crosses three instance boundaries, from ``u_corr0`` to
``u_corr1``, ``u_corr1`` to ``u_corr2`` and ``u_corr2`` to ``u_corr3``. Each
crossing is a flop-to-flop path from the chain flops of lag 119 to those of
lag 0 of the next instance, through two facing pins and a straight wire of
about 40 um across the 39.84 um channel. Its delay is far smaller than the period, so hold sets its
margin. With an estimated 0.02 ns for the top's part at the fast corner and
0.10 ns of skew, the budget check leaves 0.07 ns, which was too thin to trust
before the clock tree existed. Three measures cover it:

* The partition meets ``lag_in`` with a minimum budget of -0.10 ns, so it
  keeps the skew inside its hold margin.
* The 29.84 um of rows in each channel take hold delay cells if the top's side
  needs them.
* The clock tree balances ``u_corr0`` and ``u_corr3`` against the two inner
  instances, whose branches are shorter.

Skew that makes the capturing instance late hurts hold. An unbalanced tree
would do that on the crossing from ``u_corr2`` to ``u_corr3``, which needs the
closest watch. The scan input and output crossings (0.02 ns) are
hold-critical in the same way and get the same treatment.

In flat timing of the release layouts the worst of the three chain
crossings is the one from ``u_corr2`` to ``u_corr3``, with +0.465 ns of hold
slack at the fast corner, far above the 0.07 ns of the budget. Before the fill
it was the same crossing (+0.461 ns). The test ports have +0.177 ns, from
``scan_in[7]`` into ``u_corr1``.

Derivative at 128 lags
----------------------

The derivative builds the same RTL with 128 lags per partition (``make
LAGS=128``), so that the four partitions span 512 lags, the whole delay range.
Its levels are ``dtl_corr_l128`` and ``bislig_dtl_l128``. Only the outlines
differ from the plan above: every rule of the floorplan, the pins, the clock
trees, the power grid and the port budgets is the same, and
``flow/floorplan.py`` derives both outlines from the derivative's own synthesis
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 120 lags
     - 128 lags
   * - partition cells at synthesis
     - 17,225
     - 18,502
   * - partition cell area, flops at scan size
     - 352,647 um2
     - 379,556 um2
   * - partition die at 48%
     - 944.16 x 1,224.72 um
     - 967.20 x 1,254.96 um
   * - words used in each bank SRAM
     - 240 of 256
     - all 256
   * - top die
     - 3,935.52 x 1,598.94 um
     - 4,027.68 x 1,629.18 um
   * - channels between partitions
     - 39.84 um
     - 39.84 um

The SRAM stack keeps its place at the south of the partition, with a
read-add-write channel of 78.49 um between the pin rows, and the top keeps its
north strip of 290 um. Layouts 18 and 19 are the derivative's, and the record
*Derivative at 128 lags* gives their figures.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - state
   * - port budgets
     - the top's parts in ``flow/budgets.toml`` are still estimates, and flat
       timing of the release measures every crossing with margin in both
       modes
   * - scan test
     - no scan test patterns exist. The chains are stitched, timed in
       ``shift`` and simulated, but capture patterns and fault coverage are
       left to the chip.
   * - IR drop
     - the SRAM part rests on the kit's scalar power values, and the top is
       fed at every TopMetal2 strap pin in place of the chip's bumps
   * - mutants
     - three of the twenty control mutants survive at each level (S21 and
       S22), where no test at the ports can show them. Of these six, the
       record *Mutant survivors* proves partition 96 and top 93 equal to the
       RTL as the testbench sees them, and four stay open.
