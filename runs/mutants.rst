Mutant survivors
================

Sources: 4c99312 (proof script, proof tops and make targets), with the RTL and the testbench
of 92ad957, which are unchanged.

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic at each
level. The partition's check runs the top's testbench with the mutant in ``u_corr0``, so the
testbench sees the partition only through the top. Seven mutants survived the last whole runs,
four at the partition and three at the top. Both levels were run again on 92ad957 with
``signoff run CONFIG --only mutants -j 3`` (5 and 11 minutes), and the same seven survived:

.. code-block:: text

   survivor 1 (all): rtl/dtl_corr_group.sv:34: g_group[14].u_group.sweep_index is never reset
   survivor 96 (control): rtl/dtl_corr_readout.sv:57: u_readout.capture_pending stuck at 1 as the condition of 'rd_data <= bank_data[capture_bank];', ...
   survivor 104 (control): rtl/dtl_corr_readout.sv:24: u_readout.read_enable is never reset
   survivor 110 (control): rtl/dtl_corr_sweep.sv:87: u_sweep.read_enable is never reset
   survivor 93 (control): rtl/dtl_corr_group.sv:34: u_corr1.g_group[4].u_group.sweep_hit is never reset
   survivor 96 (control): rtl/dtl_corr.sv:52: u_corr0.broadcast_valid is never reset
   survivor 110 (control): rtl/dtl_corr_sweep.sv:110: u_corr2.u_sweep.value_enable stuck at 1

Why no test shows them
----------------------

None of the seven can be killed by a run of the testbench, so no run was added. A register
that is never reset loads its data input at every edge of the reset. The data inputs of
``sweep_hit`` and of the sweep's ``read_enable`` come from registers of the partition that are
reset, and those of ``broadcast_valid`` and of the readout's ``read_enable`` come from the top's
transport registers, which share the partition's reset. Once one edge of the reset has passed,
each of these mutants holds the same value as the RTL. Before that edge it can differ, but it
only drives registers that are held in reset, or port A of a bank, where an extra read changes
the macro's read data register, which nothing reads before the next read of that bank. The
top's reset synchronizer holds the partition's reset for at least two edges while test mode is
low, so there is always such an edge.

``sweep_index`` loads the select index (1 in reset) but is only used while ``sweep_hit`` is
high. The partition's ``rd_data`` is read by the top's readout multiplexer only under
``rd_valid``, so loading it on every edge shows nowhere at the top. The sweep's
``value_enable`` is 1 in every cycle once the passes run, because the period controller launches
a pass every 240 edges from the reset on. Stuck at 1, it only adds writes of a stale word to
words 0 to 3 of bank 0 before the first pass, which that pass replaces (``bc_first`` is 1)
before anything reads them.

Proofs
------

``make mutant-proofs`` builds each mutant from the RTL with a script under ``tools/``, which
makes the change that sign-off names in the flattened RTL, and proves the mutant against the
unchanged RTL with the equivalence checker. Every proof starts from two ticks of ``rst_n`` low.
After them every input is free, ``rst_n`` included, so that resets in the middle of a run and
reset pulses between two edges are covered. ``test_mode`` and ``scan_en`` are held at 0, as the
testbench holds them. The banks' macros are compared at their pins, which holds for any model of
the macro, the testbench's included. A proof passes only on the checker's exit 0, and a check
that is expected to differ only on exit 1.

The proofs use these tops:

==================  =========================================================================
top                 contents
==================  =========================================================================
``dtl_corr``        the partition alone, all its ports free (``sweep_rev`` too)
``dtl_corr_site``   the partition as the top drives it (``tb/proof/dtl_corr_site.sv``): the
                    top's reset synchronizer and transport registers in front of it, and the
                    north data compared as the top's readout multiplexer reads it
                    (``rd_valid_north ? rd_data_north : 0``)
``dtl_corr_paced``  the site with the top's period controller driving the passes
                    (``tb/proof/dtl_corr_paced.sv``)
==================  =========================================================================

Results of ``make -j4 mutant-proofs`` on 4c99312, which took 1m31 in all:

==================  =========  =============================================  ==================  ====
proof               top        mutant                                         checker (exit)      time
==================  =========  =============================================  ==================  ====
``corr-1``          dtl_corr   partition 1, ``sweep_index`` never reset       EQUIVALENT (0)      59 s
``corr-96``         site       partition 96, ``rd_data`` loaded on every      EQUIVALENT (0)      90 s
                               edge
``top-93``          dtl_corr   top 93, ``g_group[4].u_group.sweep_hit``       EQUIVALENT (0)      84 s
                               never reset
``caught-corr-28``  dtl_corr   partition 28 (caught), ``imaginary_count`` of  NOT-EQUIVALENT (1)  52 s
                               ``g_group[2]`` lag 1 never reset
``caught-site-4``   site       partition 4 (caught), ``u_readout.read_bank``  NOT-EQUIVALENT (1)  14 s
                               stuck at 1
==================  =========  =============================================  ==================  ====

The two mutants that sign-off caught show that each job can find a difference: the checker
reports the bank's write data for number 28 and ``rd_seen[0]`` for number 4. A pass reads::

   corr-1: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with
   registers free (not paired one to one), assuming inputs held at constants: test_mode=0,
   scan_en=0; the run starts from a reset, 2 ticks of clk: rst_n=0; ...; boxes, compared at
   their pins alone: 2

``top-93`` proves the mutant in the partition with ``sweep_rev`` free, so it holds for
``u_corr1`` of the top. Partition 96 is not equivalent at the partition's own ports: with
``dtl_corr`` as top the checker finds ``rd_data[0]`` different in 14 s. It is proved only as the
top reads it, which is the only way that the testbench can see it.

Second attempts
---------------

Each of the four survivors that the checker left undecided was given one more proof of another
kind, on at most 4 threads and stopped at 20 minutes (the inductions at 40 minutes from
release 1.3 on, since they name every counter gate's latch). You run them one at a time with
``make retry-corr-104``, ``make retry-corr-110``, ``make retry-top-96`` and
``make retry-top-110``. ``make mutant-retry`` runs the caught mutant first and then all four in
turn, and fails while any attempt ends without a decided pass. The results below are from
c3f7fc1.

Three attempts are inductions on a miter. ``scripts/mutant_induct.py`` flattens the site
(``dtl_corr_site``) with Yosys, places the RTL and its mutant side by side in one module with
shared inputs, and proves the result by k-induction at depth 3 with the open prover that
``tools/flow.mk`` names. Every register and clock gate latch of one copy is asserted equal to
its twin, and so is every output port. The few signals that a mutant is allowed to change are
asserted equal only under a condition, given in ``tb/proof/*.inv``:

==================  ==========================================  ====================================
file                signals                                     asserted equal while
==================  ==========================================  ====================================
``site_gates.inv``  the enable latch of the clock gate of each  ``main_rst_n`` is high
                    group (15 at 120 lags, 16 at 128)
``site_banks.inv``  each bank's macro read data and read data   a read of that bank is on its way to
                    register                                    the readout, or to the sweep outside
                                                                a first pass
``site_banks.inv``  the sweep's ``write_data``                  ``write_enable`` is high
``corr_104.inv``    ``u_readout.read_enable``                   ``main_rst_n`` is high
``corr_110.inv``    ``u_sweep.read_enable``                     ``main_rst_n`` is high
``top_96.inv``      ``broadcast_valid``                         ``main_rst_n`` is high
==================  ==========================================  ====================================

These conditions are assertions of the miter, not assumptions, so a pass proves them with the
rest. Both copies share one memory for each bank (``tb/proof/sram_pair.v``). It is written from
the RTL's port B, whose enables, address and data the miter asserts equal to the mutant's, and
each copy keeps its own port A and read data register. Mutant 96 of the top should leave the
banks alone, so there every pin of both macros is asserted equal and the mutant takes the RTL's
read data. The prover runs with ``multiclock on``: ``clk`` and ``rst_n`` are free in every step,
which covers resets in the middle of a run and reset pulses between two edges. ``rst_n`` is
assumed low in the first step alone, and ``test_mode`` and ``scan_en`` are held at 0.
``sweep_rev`` is free. The top ties it to 0 in ``u_corr0`` and ``u_corr2`` and to 1 in
``u_corr1`` and ``u_corr3``, so the proofs of partition mutants 104 and 110 hold in all four
partitions.

The fourth attempt takes the checker's job on the paced site again, with ``sweep_rev`` held at
0 as the top ties it in ``u_corr2``, where mutant 110 of the top sits, and with 4 threads
instead of 1. The first attempt left ``sweep_rev`` free, and a pass whose direction changes
halfway leaves stale words unwritten, which no run of the top can do.

===================  ===========  ================================  ==========  =====
job                  mutant       method                            answer      time
===================  ===========  ================================  ==========  =====
``retry-corr-104``   partition    induction, site                   PASS        217 s
                     104
``retry-corr-110``   partition    induction, site                   PASS        210 s
                     110
``retry-top-96``     top 96       induction, site, macros at their  PASS        566 s
                                  pins
``retry-top-110``    top 110      checker, paced site,              undecided   981 s
                                  ``sweep_rev`` = 0
``caught-induct-4``  partition 4  bounded check of the same         difference  16 s
                     (caught)     miter, 40 steps                   found
===================  ===========  ================================  ==========  =====

A pass of an induction ends as follows:

.. code-block:: text

   retry-corr-104: 479 registers paired, 21 invariants, 2 macros paired
   SBY  2:28:08 [miter] summary: successful proof by k-induction.
   SBY  2:28:08 [miter] DONE (PASS, rc=0)
   retry-corr-104: PASS (prover PASS, expected PASS)

Only the prover's own PASS passes a job. An undecided answer, an error or the time limit fails
it, and a failed step of the induction is not counted as a found difference.

The caught job shows that the miter can fail. Mutant 4 of the partition (``u_readout.read_bank``
stuck at 1) is caught by sign-off and was found different by ``caught-site-4``. The induction's
own base case is only 3 steps deep, which is too short to reach it, so the job runs the same
miter as a bounded check of 40 steps. It fails at step 6, at the third edge of ``clk``, on
``assert_u_corr_u_readout_capture_bank``. Note that this is a register inside the partition,
not a port, and it differs as soon as the reset is released.

``retry-top-110`` ended undecided: the checker used up its search at 968 s without finding a
relation between the registers of the two designs (exit 2, 981 s with synthesis). It is the
relation that the first attempt lacked as well, and holding ``sweep_rev`` did not supply it. The
job found no trace either, because no port differed in any of its runs. No testbench run was
added, because no attempt found a trace that the testbench could reach.

``make mutant-retry`` on 162daa3 repeated all five jobs in 32 minutes with the same answers. The
caught mutant differed in 15 s, the inductions passed in 216, 190 and 553 s, and
``retry-top-110`` stayed undecided at 943 s, so the target failed there (exit 2), as it must
while that mutant stays open.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The banks in the inductions are the pair model, not the macro model of the checker's jobs. It
  starts with the same words in both copies, and a read of the word being written on the same
  edge gives both copies one free value, where the testbench's model gives x.
* The clock gate is the testbench's model (``tb/models/sg13g2_slgcp_1.v``), not the kit's cell.
* The inductions cover the RTL of the site alone, with the top's reset synchronizer and transport
  registers in front of the partition. They say nothing of the netlists or of scan.

Third attempt at top 110
------------------------

Mutant 110 writes words of bank 0 that the RTL does not write, before the first pass after a
reset. The shared memory of the second attempts cannot hold both copies of such a bank, because
the miter asserts the write pins of the two copies equal and fails at the first extra write. The
third attempt gives each word of a bank a stale bit instead (``tb/proof/sram_stale_pair.v``).
The memory holds the RTL's words. A stale bit is set where the two writes of one edge leave
that word apart in the two copies, and cleared where both copies write it alike. A read of a
stale word gives the mutant a free value of its own, so the model covers every content of the
mutant's bank that agrees with the RTL's outside the stale words. A stale word that reaches a
consumer then fails the bank invariants, which ``tb/proof/aged_site.inv`` states for this top as
``site_banks.inv`` does for the site.

The top is ``tb/proof/dtl_corr_aged.sv``, the paced site with a counter ``reset_age`` of the
edges since the main reset, which stops at 15. Nothing of the design reads it. The invariants in
``tb/proof/top_110.inv`` state where the mutant may part from the RTL and why that never reaches
an output:

===========================  ====================================================================
invariant                    holds
===========================  ====================================================================
mutant's ``capture_enable``  equal to the RTL's at age 0 and from age 7 on
mutant's ``write_enable``    equal to the RTL's at age 0 and from age 8 on
stale words                  only words 0 to 3 of bank 0, and word W only up to age 8 + W, the
                             age at which the first pass rewrites it
passes back to back          the sweep's slot trails the period controller's by 4 edges, modulo
                             2 x LAGS, and from age 15 on every enable of the sweep's pipeline
                             is high
first 14 edges after reset   the period controller's slot equals the age, every bank select is
                             0, and the first flags, enables and addresses of each stage of the
                             sweep are those of the age
readout in those edges       its pending reads are of bank 1
===========================  ====================================================================

Each of these is an assertion of the miter, proved by the induction with the rest. Lines that
begin with ``always`` state a property of the RTL copy alone. The job assumes no more than the
second attempts do, with ``sweep_rev`` held as the top holds it where the mutant sits:

==================================  =========================================================
assumption                          reason
==================================  =========================================================
``rst_n`` is low in the first step  every run starts from a reset, as in the other inductions
``test_mode`` and ``scan_en`` are   the testbench holds them
held at 0
``sweep_rev`` is held at 0          the top ties it to 0 in ``u_corr2``
no word is stale in the first step  both copies' banks start with the same words, as in the
                                    pair model of the other inductions
==================================  =========================================================

You run it with ``make induct-top-110``, and with ``make LAGS=128 induct-top-110`` for the
derivative. It is an induction at depth 3 with the same prover and the same limit as the second
attempts' inductions (20 minutes, and 40 from release 1.3 on). ``make caught-stale-107`` runs caught partition mutant 107
(``u_sweep.write_bank`` stuck at 1) on the same top and pair, without ``top_110.inv``, as a
bounded check of 40 steps. It must fail on the read data of bank 1, which is where that mutant's
writes into bank 1 reach a read through the stale bits. Results on b6d9289:

====================  =====  ============================================  =====
job                   lags   answer                                        time
====================  =====  ============================================  =====
``induct-top-110``    120    PASS, 494 registers paired, 58 invariants     503 s
``induct-top-110``    128    PASS, 523 registers paired, 59 invariants     407 s
``caught-stale-107``  120    difference at step 22, on the read data of    91 s
                             bank 1
``caught-stale-107``  128    difference at step 22, on the read data of    55 s
                             bank 1
====================  =====  ============================================  =====

The pass at 120 lags ends as follows:

.. code-block:: text

   induct-top-110: 494 registers paired, 58 invariants, 2 macros paired
   SBY  6:56:41 [miter] engine_0.induction: ##   0:08:14  Temporal induction successful.
   SBY  6:56:41 [miter] summary: successful proof by k-induction.
   SBY  6:56:41 [miter] DONE (PASS, rc=0)
   induct-top-110: PASS (prover PASS, expected PASS)

To see that the mutant's extra writes do mark words stale, the same miter was run once at 120
lags as a bounded check of 30 steps with one more property, that bank 0 holds no stale word. It
failed at step 10 in 25 s, a few edges after the reset. This check is not a make target.

``make mutant-retry`` still runs the checker's job ``retry-top-110``, which is unchanged. It was
not run again after release 1.1, where it ended undecided at 968 s, so ``make mutant-retry``
is taken to fail on it still.

Inductions at both lag counts
-----------------------------

The inductions now take the lag count of the build, so ``make LAGS=128 mutant-settled`` proves
the 128-lag derivative. Two things tied them to 120 lags. No read of the RTL in the mutant jobs
took the build's macros, so a derivative build would have proved the released RTL. And
``site_gates.inv`` listed the clock gates of 15 groups. At 128 lags the partition has 16 groups
of 8 lags, and the latch of the last gate was paired without a condition. A latch has no reset
and starts free in each copy, so the base case fails in its first step.

Every read of the RTL in the mutant proofs and inductions now takes the macros of ``DEFINES``,
and each build writes to its own folder (``build/mutants`` and ``build/mutants_l128``).
``site_gates.inv`` holds one line with the index ``$group``, whose count make gives as LAGS / 8.
The induction script refuses a latch that no invariant names, so a gate left out stops the job
before the prover runs.

The fixed list was run once at 128 lags on 8c20bcf, which passes the macros but still reads the
list of 15 gates:

.. code-block:: text

   retry-corr-104: 509 registers paired, 21 invariants, 2 macros paired
   retry-corr-104: assertion failed: assert_u_corr_g_group_15__u_group_u_gate_u_cell_enable
   retry-corr-104: FAIL in 10 s

Note that ``caught-induct-4`` passed on the same commit (11 s), but on that latch at step 0 and
not on the register that shows its mutant. The caught job now names that register
(``--found u_corr.u_readout.capture_bank``) and fails where another assertion fails instead.

``make mutant-settled`` at both builds, first on 5463f62 with ``-j 2`` and then on b6d9289 with
one job at a time beside the third attempt:

=====================  ==================  ============  ============  ============  ============
job                    fixed list, 128     120,          128,          120,          128,
                       lags, 8c20bcf       5463f62       5463f62       b6d9289       b6d9289
=====================  ==================  ============  ============  ============  ============
``caught-induct-4``    difference on the   difference,   difference,   difference    difference
                       gate latch of       17 s          21 s          at step 6,    at step 6,
                       group 15, step 0,                               17 s          11 s
                       11 s
``retry-corr-104``     FAIL at step 0,     PASS, 259 s   PASS, 453 s   PASS, 215 s   PASS, 139 s
                       10 s
``retry-corr-110``     not run             PASS, 255 s   PASS, 387 s   PASS, 202 s   PASS, 125 s
``retry-top-96``       not run             PASS, 700 s   PASS, 476 s   PASS, 593 s   PASS, 170 s
``mutant-settled``                         exit 0,       exit 0,       exit 0,       exit 0,
                                           961 s         886 s         1030 s        447 s
=====================  ==================  ============  ============  ============  ============

Every difference found after the fix is on ``u_corr.u_readout.capture_bank``, as on c3f7fc1. At 128
lags the inductions pair 508 registers instead of 479 and state one more gate invariant. Other
jobs shared the machine during these runs (load average 14 to 34 on 15 cores), so a job's time
varied by up to a factor of four between runs.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The checker's jobs (``make mutant-proofs`` and ``make mutant-open``) now read the macros too,
  but were not run again, at either lag count.
* The third attempt holds only with ``sweep_rev`` at 0, that is in ``u_corr0`` and ``u_corr2``.
  Mutant 110 of the top sits in ``u_corr2``.
* ``induct-top-110`` and ``caught-stale-107`` are not part of ``make mutant-settled``;
  ``make signoff`` runs them beside it, at both builds.
* The notes on the pair model, the clock gate model and the RTL in the section above hold for
  the third attempt as well.

Left open
---------

Every survivor is now settled by a proof. Mutant 110 of the top is proved equivalent by the
third attempt at both lag counts, and the other three of the four below by the second attempts.
Partition mutants 104 and 110 are proved in all four partitions. ``make mutant-open`` repeats
the first proofs of all four with the checker, each with a limit of 900 s, and fails for as long
as they end undecided. ``make mutant-retry`` fails for as long as the checker's job on top 110
does, although the third attempt settles that mutant.

==============  ===================================  ====================================  ========================
mutant          why no test shows it                 first proofs and the checker's        second attempt
                                                     answer
==============  ===================================  ====================================  ========================
partition 104   the top's ``rd_en`` is reset with    ``dtl_corr``: NOT-EQUIVALENT at the   induction on the site:
                the partition, so an extra read      macro's ``A_MEN``, because ``rd_en``  PASS in 217 s, settled
                falls on an edge of the reset, and   is free in reset. Site with the
                its word is never read               macro model: INCONCLUSIVE at 832 s
partition 110   the extra read at the first edge of  ``dtl_corr`` and site, both with the  induction on the site:
                a reset is never read                macro model: INCONCLUSIVE at 832 and  PASS in 210 s, settled
                                                     830 s
top 96          the top's ``bc_valid`` is reset      ``dtl_corr``: NOT-EQUIVALENT,         induction on the site:
                with the partition, and              because ``bc_valid`` is free in       PASS in 566 s, settled
                ``broadcast_valid`` only drives      reset. Site, macros at their pins:
                ``feedback_valid``, which is held    INCONCLUSIVE at 571 and at 1426 s
                in reset
top 110         passes run back to back, and the     paced site with the macro model:      paced site with
                first pass replaces the stale words  INCONCLUSIVE at 1410 s                ``sweep_rev`` = 0:
                                                                                           undecided at 968 s.
                                                                                           Third attempt,
                                                                                           induction with stale
                                                                                           words: PASS in 503 s,
                                                                                           settled
==============  ===================================  ====================================  ========================

The checker ended each of the first proofs with no relation between the registers found. Each
needs a relation that holds only under a condition: that a macro's read data differs only until
the next read of its bank, that ``broadcast_valid`` differs only while the synchronizer holds
the reset, or that the sweep never idles once the first pass has begun. The inductions state the
first two as conditional assertions and prove them. Top 110 needs more than the third: the
mutant writes stale words into bank 0 before the first pass, so its memory differs from the
RTL's until that pass rewrites each of those words, and a relation over the words of a bank is
beyond the miter's shared memory. The third attempt states that relation with a stale bit for
each word. The macro model of the proofs
(``tb/proof/RM_IHPSG13_2P_256x32_c2_bm_bist.v``) runs both ports on ``A_CLK``, as the wrapper
clocks them, and reads x where both ports take one word on the same edge, as the testbench's
model does. Its job was checked on the partition: the unchanged RTL against itself
ended EQUIVALENT in 4m11, and caught mutant 107 (``u_sweep.write_bank`` stuck at 1) ended
NOT-EQUIVALENT at ``rd_data[0]`` in 3m47.

Sign-off after the change
-------------------------

Both levels were run again with ``signoff run CONFIG --only mutants -j 4`` on 6e2b2da, the last
commit before this record. The testbench and the RTL did not change, so the check's verdicts did
not either:

==========  ========  =======================  =======================  ==============  =====
level       commit    all modules              control logic            survivors       time
==========  ========  =======================  =======================  ==============  =====
dtl_corr    92ad957   29 of 30 caught, 1       17 of 20 caught, 1       1, 96, 104,     309 s
                      proved equivalent        proved equivalent        110
dtl_corr    6e2b2da   29 of 30 caught, 1       17 of 20 caught, 1       1, 96, 104,     304 s
                      proved equivalent        proved equivalent        110
bislig_dtl  92ad957   30 of 30 caught, 2       17 of 20 caught, 1       93, 96, 110     650 s
                      proved equivalent, 1     proved equivalent, 1
                      set aside                set aside
bislig_dtl  6e2b2da   30 of 30 caught, 2       17 of 20 caught, 1       93, 96, 110     553 s
                      proved equivalent, 1     proved equivalent, 1
                      set aside                set aside
==========  ========  =======================  =======================  ==============  =====

Both levels pass the check's bars (85% and 70%) with 96.7% and 85% at the partition and 100% and
85% at the top. Sign-off still lists all seven as survivors, because it does not read the
project's proofs. Its own proof of mutant 1 of the partition ended undecided in both runs here.
Of the seven, ``make mutant-proofs`` settles mutants 1 and 96 of the partition and 93 of the
top, and ``make mutant-retry`` settles 104 and 110 of the partition and 96 of the top, which
leaves 110 of the top open. The runs on 92ad957 took 3 cores and those on 6e2b2da 4, which the
times in the table reflect.

Release 1.5
-----------

The RTL repairs of release 1.5 changed the text of the sweep, the readout, the coefficient
control and the loop filter, so the draw moved in places. In the sign-off runs of release
1.5's release run (S110 to S113, ``runs/release-1.5.rst``) these mutants survived:

===================  ======  =========  ==========================================================
level                number  draw       change
===================  ======  =========  ==========================================================
``dtl_corr``         97      control    ``u_readout.capture_pending`` stuck at 1 as the condition of
                                        the ``rd_data`` load, as mutant 96 before
``dtl_corr``         104     control    ``u_sweep.read_enable`` stuck at 1, new
``dtl_corr``         108     control    ``u_sweep.write_enable`` stuck at 1, new
``bislig_dtl``       92      control    the clock-edge reset of
                                        ``u_datapath.u_coefficients.current_written`` lost, new
``bislig_dtl``       97      control    ``sweep_hit`` never reset, as mutant 93 before
``dtl_corr_l128``    11      all        ``sweep_index`` never reset, as mutant 1 before
``dtl_corr_l128``    105     control    as mutant 97 of ``dtl_corr``
``bislig_dtl_l128``  32      all        bit 28 of ``integral_sum`` inverted in its comparison with
                                        0x7fff_ffff, new
``bislig_dtl_l128``  93      control    as mutant 92 of ``bislig_dtl``
``bislig_dtl_l128``  104     control    as mutant 97 of ``bislig_dtl``
``bislig_dtl_l128``  105     control    ``u_corr0.broadcast_valid`` never reset, as mutant 96 before
===================  ======  =========  ==========================================================

Every level passes the check's bars. The kinds seen before were settled by ``make
mutant-proofs`` and ``make mutant-settled`` in earlier releases; in this release ``make
signoff`` ran only ``make mutant-settled`` again, whose ``retry-top-96`` settles the
``broadcast_valid``  mutant. The new kinds were not proved with the equivalence checker, and no
run of the testbench can show them, for these reasons:

* ``read_enable`` or ``write_enable`` of the sweep stuck at 1 differs from the RTL only before
  the first pass after a reset, because the period controller launches a pass every
  2 x ``LAGS`` edges from ``R`` + 1 and the sweep's enables stay 1 from the first pass on.
  Before it, the extra port A reads and read-add-writes write a stale word to words of bank 0,
  which the first pass replaces (``bc_first`` is 1) before anything reads them, as for mutant
  110 of the top before.
* Without its clock-edge reset, ``current_written`` can be 1 after the first edge of a reset,
  when a coefficient write of the current phase was served there. It is 0 from the second edge
  on, since every register that drives the SRAM's write enable is then cleared. The coefficient
  register load that it starts reads the SRAM at an edge that is still in reset, where
  ``load_read`` is held at 0, so the register is never loaded from it, and ``capture`` is loaded
  again from the SRAM's output before any access reads it.
* Bit 28 inverted in ``integral_sum > 0x7fff_ffff`` (33-bit signed) changes no result of the
  comparison. A non-negative sum below 2^31 keeps bits 31 and 32 at 0 with the bit inverted, so
  it stays below 2^31. A sum of 2^31 or more keeps bit 31 set, so it stays above. A negative
  sum keeps its sign bit. The mutant is equivalent, and sign-off's own proof ended undecided
  within its minute.

The inductions of the earlier partition mutants 104 and 110 (the readout's and the sweep's
``read_enable`` neve r reset) no longer apply, because those registers have no reset, and the
invariants of top mutant 110 state the sweep's registers in reset as they stood with a reset.
These jobs run at commit 9411835 alone. The miter of ``scripts/mutant_induct.py`` starts every
register without an asynchronous reset alike in both copies, since such a register holds the
same unknown value in the chip whether or not the mutant is in it.
