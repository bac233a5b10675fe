Release 1.6 runs
================

Release 1.6 repairs one fault of release 1.5's RTL, a main reset that falls just before a
``clk`` edge, and lays out all four levels of both builds again from the repaired RTL. The
function changes only where the specification now describes the repaired reset
(*Clocks, edges and resets*, *Resets of one domain*). The ports, the targets and release 1.3's
power targets are unchanged. The twelve locked runs of the testbench and their cases are
unchanged, and a new run of the same testbench, ``reset_entry``, tests the core's entry into
reset.

Repair
------

**SRAM writes spoiled by a main reset just before an edge.** Release 1.5 kept the registers at
the SRAM pins free of an asynchronous clear, but their sources were cleared by ``rst_n`` at
once: in the partition the sweep's capture and value registers and counters behind port B,
and at the top the registers that take ``rst_n`` at clock edges (the register file's
coefficient request, ``CTRL.EN``, the ``DELAY`` write event, the delay register and the
coefficient control's staging and pending registers), whose data input is the reset itself. A
fall of ``rst_n`` inside those registers' setup window could give the SRAMs an undefined
enable, address or data at the next edge. The reset synchronizer's output fell at once with
``rst_n``, so every register behind an SRAM pin could see it between edges.

The main reset is now made by ``dtl_main_reset`` (its last form is commit 20961ba). Its
release stages, cleared by ``rst_n`` at once and released after two edges, reset the east
output registers. A second reset synchronizer, ``u_catch``, holds every fall of ``rst_n`` for
at least one edge, and two flops without reset behind it, ``u_assertion``, take the fall at
``clk`` edges. The core reset, for every other ``clk`` register of the top and of the four
partitions, is the second release stage held high by the second assertion flop: while the
domain runs that flop holds 1, so the fall of the release stage does not pass, and the core
enters reset when the flop falls, just after the second edge after ``rst_n`` falls (the third
if the fall lies inside the first flop's setup window), all of it at one edge. The core leaves
reset with the release stage at edge ``R``. The first release stage runs on a clock gate that
is open only while the second assertion flop is low, so that the release stages release only
once the core has been in reset, also after a pulse between two edges: ``R`` is the second
edge after ``rst_n`` rises and at least the second after the core enters reset. Only a reset
that falls again within the two cycles after its release, before the second assertion flop
has risen, reaches the core at once.

The generator took three forms, which give the same edges in every case of the testbench.
The first (8b36b59) fed the first release stage into the assertion flops and into its own
enable. Sign-off's crossing check refused it in a release run at 689b658, which was stopped
there: the first stage of a reset synchronizer must feed the second alone, and a stage that fed
itself through an enable was taken as the first stage of another synchronizer. The second
(608e00f) ran both release stages on the clock gate. It passed the crossing check, but in the
release run at 1ee01a4 sign-off's netlist simulation of the partition, from an all-ones start
with ``rst_n`` low from time 0, failed every run at both builds with three east mismatches: a
flop whose clock gate is shut and whose clear sees no edge keeps its start value in
simulation, so the release stages held 1 until the gate opened at the third edge. The third
(20961ba) clocks the second release stage on ``clk``, which clears it at the first edge, and
the scan stitch puts no lockup latch between a synchronizer's two stages, so that the first
feeds only the second in the stitched netlist too.

Until it enters reset the core runs as if ``rst_n`` had not fallen. A bank or coefficient write
that its pin registers present then takes place whole at the next edge, and none after it. A
coefficient write that the core stores in those edges keeps its word, although the slave,
which sees the main domain in reset from the second ``pclk`` edge after the fall, ends the
transfer with ``pslverr`` = 1. The reference model runs the core to its entry in the same way.

Tests
-----

``scripts/check_sram_resets.py`` now follows every input pin of the bank, coefficient and delay
SRAMs, and at the top every input of the partitions, back through logic (``test_mode`` and
``scan_en`` held at 0) and through the data, clear and preset inputs of the ``clk`` registers,
and fails on any register on the way whose clear or preset ``rst_n`` or ``presetn`` reaches,
directly or through other registers, and on any path of logic from those inputs (commits
5260a82 and 539e26b). A partition's outputs are checked as its pins too, and its ``rst_n`` input
is the top's core reset, which the top's check follows.
The second assertion flop is declared as a mask: a net that it holds at one value at 1, whatever
its other sources, is taken as changing with it alone, which the check verifies from the cells'
functions. The first assertion flop is declared as a synchronizer, whose data input is not
followed. On the synthesized netlists:

=====================  =================================  ================================  ==========
level                  endpoints                          RTL of release 1.5 (rel. run)     repaired
=====================  =================================  ================================  ==========
``dtl_corr``           2 bank SRAMs and the outputs,      none (its ``rst_n`` is checked    none
                       656 bits                           at the top)
``bislig_dtl``         coefficient and delay SRAMs and    188 registers, from the reset     none
                       the partitions' inputs, 933 bits   synchronizer's second stage
``dtl_corr_l128``      as ``dtl_corr``                    none                              none
``bislig_dtl_l128``    as ``bislig_dtl``                  188 registers                     none
=====================  =================================  ================================  ==========

::

   188 registers change between clock edges (RESET_B <- rst_n), e.g. g_link[0].u_link.bc_bank$_DFF_PP0_, ...
   check_sram_resets: 3 SRAMs and 933 endpoint bits, 312 registers behind them, 188 that change between clock edges, 0 untraceable bits
   check_sram_resets: FAIL

The RTL of release 1.5 has no such flops, so its row was run without the two declarations; with
them the check stops (exit 2), since they match no register. Without the mask the repaired top
fails on the same 188 registers, now behind the release stage, and without the synchronizer on
the release stage of ``u_catch`` behind the first assertion flop. Two new fixture netlists of
``make sram-resets-test`` show the check failing on a pin register without reset behind a
register that ``rst_n`` clears (which the check of release 1.5 passed), and on a synchronized
reset without its mask, without its synchronizer or with ``test_mode`` left free.

Flat timing now also times the assertion of the core reset in functional mode (commit
79bfa4a): from the second assertion flop through the registers' clears into every data pin and SRAM pin, so that
the clearing settles before the next edge and reaches no such pin inside the hold window of its
own edge. The row fails on a fixture clocked at 0.5 ns.

The new run ``reset_entry`` (commit 689b658) writes a one-sample shift to phase 9 in two halves; the main side
takes the second half at the second edge after ``rst_n`` falls, stores it as the core enters
reset, and the transfer ends with ``pslverr`` = 1; after the reset ``DELAY`` selects phase 9.
It passes on the repaired RTL at both builds and fails on the RTL of release 1.5 (19c3571) at
both, with 577 east mismatches and the word read back, since there the core entered reset when
``rst_n`` fell and the word was never stored. The twelve locked runs and the runs
``loop_window`` and ``reset_read`` pass at both builds, and the reference model passes all
fourteen earlier cases of each build unchanged. These runs were repeated on the RTL of
20961ba, with the same results.

Release run, at 20961ba
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 20961ba with an empty build
folder. It laid out runs 42 to 45 (GDS 7ee08852a805, 65c2b8d8219e, ab3fefbe7a3e and
b06ee641dbf5; the partitions' are byte for byte release 1.5's, since their netlists did not
change) and then failed sign-off of the top at both builds on one item, a scan lockup latch
(``scan_lockup_18_0``, before the gated first release stage) not listed under
``[[allow]]``. The run was stopped, commit 26effea lists the top's lockup latches as the
partition lists its own, and ``make -k -j 2 signoff-l120 signoff-l128 SIGNOFF_FLAGS=--record``
ran sign-off and the project's checks again in the same clone and build folder at 26effea, on
the same layouts. Sign-off passed at all four levels with the lock judged (S114 to S117), and
``--record`` renewed ``runs/signoff.csv``:

=====================  ==========  ==========  ===========
level                  setup (ns)  hold (ns)   power (mW)
=====================  ==========  ==========  ===========
``dtl_corr``           +0.9466     +0.0666     31.26
``bislig_dtl``         +0.5557     +0.0827     156.89
``dtl_corr_l128``      +1.0310     +0.0803     32.25
``bislig_dtl_l128``    +0.6145     +0.0886     160.36
=====================  ==========  ==========  ===========

Checks of the project that failed, at both builds unless named:

* flat timing's new row, the core reset's assertion through the clears, fails setup at the slow
  corner: -4.2730 ns at 120 lags (-3.8401 ns at 128) with sign-off's parasitics, from
  ``u_main_reset.u_assertion.stage[1]`` through the clear of the sweep's source registers in
  ``u_corr0`` to ``u_sweep.write_data[30]``, and likewise with the filled layouts' and the
  hand-off's parasitics. The clearing does not settle on the bank SRAMs' write data within the
  cycle after the core's entry, so the premise that every register behind an SRAM pin takes
  cleared values at the next edge does not hold for the data path. Whether the enables, which
  decide whether any write takes place, settle in time was not separated from the data paths in
  this run. Hold passes (+1.4801 ns at 120 lags, slow corner), and at the fast corner setup
  passes too (+1.3338 ns at 120 lags);
* the hand-off's arc comparison fails at 120 lags at the fast corner (1,376 arcs of the top more
  than 5 ps optimistic) and at 128 lags at the slow corner (7 arcs), and the hand-off's flat
  timing fails on the same new row. These were not analysed;

``make mutant-settled`` passed at both builds: ``caught-induct-4`` failed on ``capture_bank`` as
it must, and ``retry-top-96`` proved its mutant equivalent in 522 and 363 s. Sign-off itself,
the SRAM reset check on both synthesized netlists and its fixtures, the
four-state reset check and the floorplan checks passed. The other checks' results were not read
in full before this record was written. ``signoff run CONFIG --release`` was not run.
``.ci/run`` was started at 26effea; an earlier start at afd3d8a was ended when the stopped
release run's processes were killed, and its result is not known.

Limits on ``rst_n`` stated after the run
----------------------------------------

The specification first allowed a new fall of ``rst_n`` at any time after a rise and a pulse
without any ``clk`` edge at power-up. In the RTL of 20961ba the second assertion flop rises
only at the fourth edge after ``rst_n`` rises (``u_catch`` releases at the second, the two
assertion flops take two more), so a fall before that edge reaches the core at once, or finds it
still in reset, and the release stages start again without the core's two edges of entry. At
power-up the assertion flops, which have no reset, hold their power-up values until two edges
have sampled ``u_catch``, so with fewer than two edges while ``rst_n`` is low edge ``R`` can be
the second edge after the rise. No bank or coefficient write can be presented in those windows:
the first sweep write after a reset comes several edges after the first launch, no APB access
reaches the main side before the slave sees it out of reset, the delay memory's entries count as
unwritten after a reset, and at power-up the banks and the table hold nothing yet. The
specification (*Clocks, edges and resets*) and the integration notes (*Clocks and resets*,
*Software bring-up*) now require ``rst_n`` low for at least two ``clk`` edges at power-up and
high up to the fourth edge after each rise, and the README's open item on a second fall goes.
These points follow from the RTL; no simulation of them was run for this record, and no RTL,
test or layout changed. The reason of the reset crossing in both top-level sign-off
configurations now says that the first release stage runs on a clock gate that the second
assertion flop opens only while it is low.

After the first release run
---------------------------

**Flat timing of the core reset's assertion.** The first run's row timed the core's clearing
into the data pin of every register and failed at the slow corner (-4.2730 ns at 120 lags,
-3.8401 ns at 128, into ``u_sweep.write_data`` behind the bank SRAMs). A late data pin matters
only where its register decides whether an SRAM write takes place, or must keep its value. The
row now requires the clearing to settle by the second edge after the entry and lists what
misses the first (commits 7b5be76, ca570bb and 3028d9e): the registers whose data miss it, and,
for the registers that decide the judged SRAMs' writes or must keep their values, every cell
output that the clearing from the second assertion stage reaches after it. The new
``scripts/check_reset_writes.py`` steps each level's routed netlist through the edges of the
reset in three values. Every register that the reset does not clear starts unknown, the
registers whose data miss the first edge take an unknown value there, and the late outputs are
unknown at the registers that they reach late, so that a settled enable can mask late data.
The check fails on any possible write of a bank or coefficient SRAM port after the entry and on
an APB read data bit that may not keep its value. The delay memory's writes are reported and
not judged, since its entries count as unwritten after a reset. Its fixtures (``make
reset-writes-test``) fail on a late, a missed and a free write enable and on a late load of a
kept register, and stop on a register that the netlist lacks.

Commit 2e4357c gates every load of the APB read data register with the core reset. It was made
on a reading of the check at 128 lags on runs 42 to 45 in which 32 read data bits might not
keep their value, through paths from ``busy``, ``armed`` and ``acknowledge`` that reached
``read_data[25]`` 0.317 ns late. Those paths started at the ``rst_n`` port and ran through the
release stages' clears into the core reset, timed against the port's 7.52 ns bound; the second
assertion stage holds the core reset high while the core runs, so they cannot carry a clearing.
Commit 3028d9e leaves the ports out of the late list, and with them left out the read data of
runs 42 to 45 keeps its value too. The gate stays: no load can occur in reset, so the RTL's
behaviour is unchanged, and the register no longer depends on the order in which the handshake
registers clear.

**Hand-off arc comparison.** The first record counted 1,376 optimistic arcs of the top at the
fast corner at 120 lags. Those lines came from the comparison of release 1.0's views, which
must fail; the hand-off's own comparison passed at 120 lags. At 128 lags it failed on one arc,
``e_ref_i[6]`` rising from ``clk`` at 1.0 ns clock slew and 0.1 pF, 5.4 ps optimistic. The
model's output table starts at the port net's own 0.413 pF and takes its next points from the
driving ``sg13g2_buf_4`` (0.72 and 1.2 pF), so every added load up to 0.31 pF falls on one
straight segment, which reads the block's curved delay short. Commit 7ce2024 adds points at
0.03, 0.06, 0.12 and 0.2 pF above the net's own capacitance from the flat block's delays. On
the first run's view this brought the worst late arc to +2.0 ps.

**Trial wrapper.** At 120 lags the trial wrapper failed hold by 0.6 ps at ``pol1_e_fb_i[9]`` at
the fast corner in both modes, which the first record missed. The standalone constraints had
taken the clock's arrival at the reference register from the slow parasitics in the fast corner
too (1.3970 ns, where the fast parasitics give 1.2925 ns), so every ``clk`` output's hold budget
was about 105 ps too strict and every input's about 95 ps too generous, and the APB reference
arrival read 0 ns, because the first path from that register runs under a delay bound that
ignores clock latency. Commit aac59d2 reads each corner's parasitics into that corner and reads
the arrival at the pin itself.

**Reset generator.** ``make reset-generator`` (commit cb6658c) runs ``dtl_main_reset`` against
every legal ``rst_n`` waveform of 16 cycles with changes at quarter periods, 172,465 waveforms
from each of the four power-up states of the assertion flops, and 836 sequences in test mode,
in about 20 s. Both resets change only where the specification allows, the core enters reset
after the second edge after a fall, and edge ``R`` is the second after the rise and at least the
second after the entry. Four illegal waveforms (a second fall a quarter period after the second
edge after a rise and half a period after the third, and power-ups with one and with no edge
while ``rst_n`` is low) fail as they must. A fall just after the fourth edge after a rise, which
the limit allows, releases the east registers' clear after edge ``R`` and asserts it again at
once; their outputs stay 0.

Second release run, at 2e4357c
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 2e4357c with an empty build
folder. It laid out runs 46 to 49 (GDS 7ee08852a805, 3a2ef1b0a3f7, ab3fefbe7a3e and
012a0c5aa181; the partitions' equal runs 42 and 44 byte for byte) and passed sign-off at all
four levels with the lock judged (S118 to S121):

::

   SIGNOFF PASS dtl_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bislig_dtl: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtl_corr_l128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bislig_dtl_l128: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` renewed ``runs/signoff.csv``:

=====================  ==========  ==========  ===========
level                  setup (ns)  hold (ns)   power (mW)
=====================  ==========  ==========  ===========
``dtl_corr``           +0.9466     +0.0666     31.26
``bislig_dtl``         +0.4944     +0.0877     156.54
``dtl_corr_l128``      +1.0310     +0.0803     32.25
``bislig_dtl_l128``    +0.7320     +0.0921     161.11
=====================  ==========  ==========  ===========

Every check of the project passed at 120 lags. At 128 lags flat timing stopped with sign-off's,
the filled layout's and the hand-off's parasitics: the top's layout names the tie cell of the
second assertion stage's clear after the stage (``u_main_reset.u_assertion.stage[1]$_DFF_P__802``),
and the script took it for a second stage. Commit 37ebc31 looks for the stage among the
registers, and commit 3028d9e leaves the ports out of the late list, after the hand-off's
parasitics at 128 lags showed the read data failing through the ``rst_n`` port's paths as
above. ``make flat-timing fill-timing handoff-timing`` then ran again at 3028d9e in the same
clone and build folder on the same layouts, at both builds, and passed:

=========================  =====================  =====================
flat timing, func mode     120 lags               128 lags
=========================  =====================  =====================
assertion, first edge      -4.3492 ns (slow)      -3.6657 ns (slow)
assertion, second edge     +3.1708 ns             +3.8543 ns
assertion, hold            +0.5289 ns (fast)      +0.5516 ns (fast)
SRAM writes after entry    none possible          none possible
read data kept             32 of 32 bits          32 of 32 bits
=========================  =====================  =====================

::

   check_reset_writes: 0 possible writes and 3 possible reads of the judged SRAM ports over the edges after the entry
   check_reset_writes: 32 registers that must keep their values, 0 edges at which some may not
   check_reset_writes: PASS

The hand-off's arc comparison passed at every corner of both levels at both builds; the worst
late clock-to-output arc of the top at the slow corner is now +0.4 ps at 128 lags and +1.8 ps at
120. The trial wrapper passed at both builds. The ``make signoff`` took 157 minutes. ``.ci/run`` passed with an empty ``HOME`` in fresh clones
of 7b5be76 (39 minutes) and 2e4357c (42 minutes), each beside a release run. ``signoff run
CONFIG --release`` then ran at all four levels in the same clone at 3028d9e, on the same
layouts, each with its own ``--out``, and passed (S122 to S125; side by side, the partitions took 21 and 25 minutes and the tops 37
and 42):

::

   SIGNOFF PASS dtl_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bislig_dtl: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dtl_corr_l128: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bislig_dtl_l128: 31 passed; not applicable: frozen, rebuilt, faults

No gate-level simulation with SDF of the reset's entry was run.
