Release 1.5 runs
================

Release 1.5 repairs three faults of release 1.4's RTL and lays out all four levels of both
builds again from the repaired RTL. The function changes only where the specification now
describes the repaired behaviour (*Banks that the loops ignore*, *Main-side timing of an
access*, *Resets of one domain*). The ports, the targets and release 1.3's power targets are
unchanged. The twelve locked runs of the testbench and their cases are unchanged, and two new
runs of the same testbench, ``loop_window`` and ``reset_read``, test the first two repairs.

Repairs
-------

**A loop update on a bank from before a change.** The period controller decided at a swap's
launch ``L`` whether its update at ``t0`` + 12 runs, and nothing after that edge cancelled it,
so a ``DELAY`` write from ``L`` + 2 to ``L`` + 16 was followed at ``L`` + 19 by an update on a
bank whose samples all predate the write. Its age counter also kept only the latest change, so
the 32-edge settle of that update replaced the 4 x ``LAGS`` + 16 settle of the write. The
controller now keeps a cancel register, set by any change after a swap's launch, and the loop
filter takes the update only if no change fell from the launch to ``t0`` + 11. Two ages, since
the latest change and since the latest long change, set ``clean_next`` only when every change
has settled (commit 6aa27a7).

**Read data cleared under an acknowledged read.** The main side's read data register was cleared
by ``rst_n``, while the slave registers ``prdata`` from it at the first ``pclk`` edge that finds
the acknowledge, still seeing the main domain running. A reset falling just before that edge
ended the read with ``pslverr`` = 0 and ``prdata`` = 0. The register now has no reset
(commit 501566a).

**SRAM pins moved by a main reset between edges.** The pins of the bank SRAMs and of the
coefficient SRAM came from registers with an asynchronous clear, so ``rst_n`` falling inside a
macro's setup window could store an undefined word at an undefined address. Those registers
took ``rst_n`` at clock edges in commit df2686f. In the partition that put the reset net into
61 data inputs, which the first release run (below) found too slow in scan shift, so commit
9a4308b keeps the partition's registers at the bank SRAM pins without any reset, since every
source of theirs is cleared by the reset. The top's registers at the coefficient SRAM pins
keep their clock-edge reset. A write that these registers present when ``rst_n`` falls takes
place at the next edge, as the reference model now does too.

Tests
-----

Each new run was simulated on the repaired RTL and on the RTL of 9411835 (release 1.4 with its
records), with the same case files:

================  =====  ===========================================  ==========================
run               build  RTL of 9411835                               repaired RTL
================  =====  ===========================================  ==========================
``loop_window``   120    ``DELAY`` reads 0x000a_0190 at edge 462,     BENCH PASS
                         0x0064_0190 expected, BENCH FAIL
``loop_window``   128    ``DELAY`` reads 0x0025_0190 at edge 493,     BENCH PASS
                         BENCH FAIL
``reset_read``    120    all four reads return 0 (``LAGDATA``         BENCH PASS
                         0x6e, ``PERIOD`` 0x0010_0268, ``LAGIDX``
                         0x0001_007b, coefficient 0x0400_0000
                         expected), BENCH FAIL
``reset_read``    128    all four reads return 0, BENCH FAIL          BENCH PASS
================  =====  ===========================================  ==========================

The twelve locked runs pass on both, and regenerating their cases from the changed reference
model gives the same files byte for byte. Sign-off runs the two new runs as an extra bench of
the top in its coverage and mutant checks, and ``make sim`` runs them after the twelve.

A zero-delay simulation cannot place ``rst_n`` inside a macro's setup window, so the third
repair is shown on the synthesized netlists instead. ``scripts/check_sram_resets.py`` traces
every input pin of the bank and coefficient SRAMs back through logic to its registers and
lists those with a clear or preset pin that is not tied off (the delay memory is left out,
because its entries count as unwritten after a main reset):

=====================  ==================  ============================  ==================
level                  SRAMs, input pins   RTL of 9411835                repaired RTL
=====================  ==================  ============================  ==================
``dtl_corr``           2 bank SRAMs, 64    14 pins from 61 registers     none
``bislig_dtl``         coefficients, 16    5 pins from 80 registers      none
``dtl_corr_l128``      2 bank SRAMs, 64    14 pins from 61 registers     none
``bislig_dtl_l128``    coefficients, 16    5 pins from 80 registers      none
=====================  ==================  ============================  ==================

::

   g_bank[0].u_bank.u_sram.u_macro B_MEN: 2 registers with an asynchronous clear or preset, e.g. u_sweep.write_bank$_DFF_PN0_, u_sweep.write_enable$_DFF_PN0_
   u_datapath.u_coefficients.u_sram.u_macro A_WEN: 24 registers with an asynchronous clear or preset, e.g. u_datapath.u_coefficients.current_written$_DFF_PP0_, ...
   check_sram_resets: 1 SRAMs, 16 input pins, 0 pins reached by 0 such registers, 0 untraceable bits

The registers found at 9411835 are exactly those that the repair changed: the sweep's port A
and port B registers and the readout's port A registers in the partition, and at the top the
coefficient control's pending, load-event and staging registers, the register file's
coefficient request, direction, half, phase and data, ``CTRL.EN``, the ``DELAY`` write event
and the delay register.

Not checked: the registers at the SRAM pins now have no asynchronous clear, but their inputs
come from logic that ``rst_n`` clears asynchronously. If ``rst_n`` falls inside such a flop's
own setup or hold window, the flop can go metastable and move its SRAM pin late. No
reset-domain crossing analysis was run, and sign-off does not judge such crossings.

First release run, at 8bb8c3d
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 8bb8c3d with an empty build
folder and the specification's lock beside the clone. It took 135 minutes and ended with exit
2. It laid out layout runs 34 to 37 (9d2b11b5087b, 11f1028de1c3, 56b3c5d3cfb3 and
d2ff04017b0a), and sign-off passed at all four levels with the lock judged (S106 to S109):

=====================  ==========  ==========  ===========
level                  setup (ns)  hold (ns)   power (mW)
=====================  ==========  ==========  ===========
``dtl_corr``           +0.9929     +0.0613     31.23
``bislig_dtl``         +0.5852     +0.0741     155.84
``dtl_corr_l128``      +0.7705     +0.0635     32.66
``bislig_dtl_l128``    +0.5287     +0.0696     161.45
=====================  ==========  ==========  ===========

Two checks of the project failed. Flat timing with the hand-off's parasitics failed in scan
shift at the slow corner at 120 lags, on the bypass from ``rst_n`` into the partitions'
registers (15 endpoints)::

   every path, setup -0.0422: rst_n -> u_corr0/g_bank[0].u_bank.read_data[23]$_DFF_PN0_/RESET_B
   flat timing: FAIL: setup fails by 0.0422 ns

The reset reached ``u_corr0``'s pin at 4.10 ns and the register at 7.31 ns, where release 1.4
read 3.38 and 6.17 ns. Inside the partition it passed 16 buffers, 14 of them inserted by the
setup repair, because the partition's reset net now also fed the data inputs of the 61
registers at the bank SRAM pins through their clock-edge reset. Commit 9a4308b keeps those
registers without reset, which their cleared sources allow. A layout of that RTL at 120 lags
then read +0.6818 ns there, but +0.0397 ns of hold flat at the fast corner on the sweep's
port A address, below the 0.05 ns of the margin rule, so 8e018a8 repairs the partition's hold
to 0.14 ns at both builds, as the 128-lag partition did; the same layout then read +0.0878 ns.

The mutant inductions failed at both builds within 9 to 18 s, in their base case: the miter
asserted every register pair equal from the first state, and the registers at the SRAM pins,
which have no asynchronous clear, start free in both copies. The caught job failed on those
registers and not on its own (``no failed assertion on u_corr.u_readout.capture_bank``), and
the jobs of partition mutants 104 and 110 stopped, because the registers that they mutate
had lost their asynchronous reset. Commit 1ee348c starts such
registers alike in both copies, and 7cfe088 keeps in ``make signoff`` only the inductions
whose mutants still exist (record *Mutant survivors*). Every other check of the project passed
at both builds, the floorplan check's new fixture and the SRAM reset check among them::

   check-channels-fixture: the wide channel fails the check, as it must
   check_sram_resets: 2 SRAMs, 64 input pins, 0 pins reached by 0 such registers, 0 untraceable bits

Release run, at 8e018a8
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 8e018a8 with an empty build
folder and the specification's lock beside the clone. It took 162 minutes and ended with exit
2, on the mutant inductions alone (below). It laid out runs 38 to 41 (7ee08852a805, e315b3448600, ab3fefbe7a3e and
1b32b47093e9), and sign-off passed at all four levels with the lock judged (S110 to S113).
``--record`` renewed ``runs/signoff.csv`` with their figures:

=====================  ==========  ==========  ===========  =========  ===============
level                  setup (ns)  hold (ns)   power (mW)   IR drop    mutants caught,
                                                                       all and control
=====================  ==========  ==========  ===========  =========  ===============
``dtl_corr``           +0.9466     +0.0666     31.26        0.058%     100% and 85%
``bislig_dtl``         +0.8569     +0.0830     156.11       0.093%     100% and 90%
``dtl_corr_l128``      +1.0310     +0.0803     32.25        0.054%     96.7% and 95%
``bislig_dtl_l128``    +0.5104     +0.0924     159.76       0.080%     96.7% and 85%
=====================  ==========  ==========  ===========  =========  ===============

Every check of the project passed at both builds but the mutant inductions: the port budgets
(18 of 18), the four-state reset check, the floorplan and island checks with the island check's
four spoiled placements and the wide channel, the SRAM reset check on both synthesized
netlists and its fixtures, the pin assignment in four contexts (67 pins), the equivalence
proofs of the routed netlists, the scan shift simulation through every chain, the scan check of
the hand-off (20 chains as described), flat timing with sign-off's and the hand-off's
parasitics, the fill's effect on it, the current density (0.151 and 0.194 of the LEF's figure at
worst), the power targets (31.26, 156.11, 32.25 and 159.76 mW), the fixtures of the base-layer
XOR and of the readback, the stricter antenna deck at all four levels (no marker), the trial of
two copies at both builds, and at 120 lags release 1.0's views failing as they must and the
rebuild of release 1.3::

   check-channels-fixture: the wide channel fails the check, as it must
   check_sram_resets: 1 SRAMs, 16 input pins, 0 pins reached by 0 such registers, 0 untraceable bits
   release-1.3: all four GDS files equal release 1.3's
   trial-wrapper: PASS, layout, timing and DRC of two copies from the hand-off views

The readback of the standalone constraints found their slack equal to the project's
constraints' in both modes at both builds, with a reconvergence credit left out of at most
0.3097 ns of setup and 0.1395 ns of hold at 120 lags (0.2945 and 0.1299 ns at 128). The trial of
two copies, which reads them, keeps +0.0089 ns of hold at ``pol1_e_fb_q[1]`` at the fast
corner at 120 lags.

The mutant inductions failed at both builds as in the first run (``retry-top-96`` in 13 and
16 s, and ``induct-top-110`` in 12 and 17 s), since 8e018a8 still had the earlier miter and
list. Commits 1ee348c and 7cfe088 change only that
script and the list of inductions in ``make signoff``, so the layouts and every other result
stand. ``make -k mutant-settled`` then passed at both builds in a fresh clone of 7cfe088:
``retry-top-96`` proved its mutant equivalent in 832 and 625 s, and ``caught-induct-4`` failed on
``capture_bank`` as it must::

   retry-top-96: PASS (prover PASS, expected PASS)
   caught-induct-4: PASS (prover FAIL, expected FAIL)

``.ci/run`` passed with an empty ``HOME`` in a fresh clone of 7cfe088 in 48 minutes, at low
priority beside this run. ``signoff run CONFIG --release`` was not run on these layouts.

Flat timing across both levels, setup at the slow corner and hold at the fast one, in ns:

===========  ======================  ==============  ==============  ==============  ==============
build        parasitics              func setup      func hold       shift setup     shift hold
===========  ======================  ==============  ==============  ==============  ==============
120 lags     sign-off's              +0.8509         +0.0670         +0.9973         +0.0670
120 lags     filled, flow's          +0.8633         +0.0839         +0.9926         +0.0839
120 lags     filled, hand-off's      +0.5356         +0.0878         +0.6818         +0.0878
128 lags     sign-off's              +0.5098         +0.0637         +0.8224         +0.0637
128 lags     filled, flow's          +0.4930         +0.0973         +0.7752         +0.0973
128 lags     filled, hand-off's      +0.3019         +0.0897         +0.5723         +0.0897
===========  ======================  ==============  ==============  ==============  ==============

Margins
~~~~~~~

``scripts/margins.py`` compares a build folder with an earlier release's, and release 1.3's
folder was not built again for this release. Its rule, setup at or above release 1.3's figure
or +0.25 ns, whichever is lower, and hold at or above +0.05 ns, puts every floor at +0.25 ns of
setup and +0.05 ns of hold, since every figure of release 1.3 in the record *Release 1.4 runs*
is above +0.25 ns. The script read this run's 28 figures of each build (``--old`` and ``--new``
both this run's folder), and they were compared with those floors by hand: none of the 28 figures of either build lies below
its floor. The least are +0.3019 ns of setup (flat, filled, the hand-off's parasitics, ``func``,
128 lags) and +0.0637 ns of hold (flat, sign-off's parasitics, 128 lags)::

   margins: 28 figures, 0 below their floor

