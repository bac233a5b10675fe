Sign-off from a clean checkout
==============================

Sources: 6a14833 (run A) and e606b21 (run B), each a fresh clone with an empty build folder.

``make signoff`` removes the build folders of both levels, of sign-off and of flat timing,
rebuilds both levels from synthesis to GDS with ``make final`` (the partition's views between
them), runs the whole sign-off at the partition and then at the top, and then runs the
project's own checks. Each run below was started once in a fresh clone of the commit named,
with ``build/`` a link to an empty folder, on 8 threads (``PNR_THREADS``, ``SYNTH_THREADS``,
``EQUIV_THREADS`` and ``SIGNOFF_JOBS`` all 8).

Between the two runs, commit e606b21 added the equivalence proof of both routed netlists
(``make equiv-routed``) to the project's checks. Nothing that the layouts read changed.

Results
-------

=====  =======  =======  ==========================================  ==========  ====
run    commit   minutes  sign-off                                    own checks  exit
=====  =======  =======  ==========================================  ==========  ====
A      6a14833  76       S12 ``dtl_corr`` PASS, S13 ``bislig_dtl``   all pass    0
                         PASS
B      e606b21  73       S14 ``dtl_corr`` PASS, S15 ``bislig_dtl``   all pass    0
                         PASS
=====  =======  =======  ==========================================  ==========  ====

Both runs rebuilt the layouts of record byte for byte. The two GDS files were the same as those
that runs 5 and 13 made (``final.gds`` sha256 e7a0e7f6b770... for the partition and
0ab4534343a2... for the top). So were both netlists from synthesis, both final DEF files, the
partition's LEF and its three Liberty views. The layout of both levels took about 3.5 minutes
of each run, the partition's sign-off 47 to 49 minutes (its DRC with the kit's extra rules ends
last, at 2806 and 2945 s) and the top's 22 to 23.

Figures of run B, the same in both runs unless noted:

==========================================  ===================  ===================
figure                                      ``dtl_corr`` (S14)   ``bislig_dtl`` (S15)
==========================================  ===================  ===================
die, um                                     941.28 x 1220.94     3924.00 x 1595.16
core, um                                    931.68 x 1213.38     3894.24 x 1572.48
utilization after routing (sign-off's)      50.5%                85.3%, partitions
                                                                 counted as macros
setup, func, slow corner (WNS)              +0.953868 ns         +0.422013 ns
TNS, slow corner                            0                    0
hold, func, fast corner                     +0.054602 ns         +0.086808 ns
static IR drop, worst rail                  0.050%               0.12%
DRC markers                                 0                    0, main rules only
LVS                                         clean (10 of 10)     clean (12 of 12)
router violations                           0                    0
lines and branches covered                  100% and 100%        99.5% and 99.1%
mutants caught, all and control             100% and 85%         100% and 85%
                                            (run A: 96.7% and
                                            85%)
==========================================  ===================  ===================

The project's own checks after sign-off, in both runs: port budgets 18 of 18, the four-state
reset check, the floorplan check of both levels with 0 misses, the scan shift simulation through
the 4 chains of the partition and all 20 chains of the top, and flat timing in all four
sessions, whose summary was the same file, byte for byte, as the one in the record *Flat
timing*. In run B the equivalence proof of both routed netlists passed too.

The partition's mutants in run A
--------------------------------

In run A the partition's mutant check passed with 29 of 30 mutants caught over all modules,
where S5 and run B caught or set aside all 30. The mutant is number 1 of the draw::

   survivor 1 (all): rtl/dtl_corr_group.sv:34: g_group[14].u_group.sweep_index is never reset

In S5 and in run B sign-off set this mutant aside by its rule for changes that reach only a
RAM's idle pins, and redrew it. In run A the mutant's proof log ends undecided at the prover's
frame limit, and no log of that analysis follows for it, so the mutant stayed a survivor. In S5
the proof log ends satisfiable and the analysis that set it aside follows. Sign-off notes that this
analysis may not finish on a large design. ``sweep_index`` only selects the word that the sweep
writes while ``sweep_hit``, which keeps its reset, is high, so the lost reset shows only on the
bank's write data while no write is enabled. No test at the ports can show it, and the bench
was not changed for it. The check's verdict on this mutant can differ from one run to the next.

Excerpts
--------

Run B, the top's sign-off::

   signoff 1.6d: bislig_dtl (block, ihp-sg13g2); logs in .../build/signoff/bislig_dtl
   PASS  slack        45 of 45 items passed, 148 s
   PASS  ir           2 of 2 items passed, 556 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on TopMetal2; VSS over its 26 pin shapes on TopMetal2
   PASS  lvs          12 of 12 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1032 s
   PASS  rtl          7 of 7 items passed, 1158 s
           note: not a full proof: 319 of 8107 compare points rest on 20000 random cycles (u_datapath.u_gain.product_ii[10], ...)
   PASS  drc          3 of 3 items passed, 1318 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS bislig_dtl: 31 passed; not applicable: frozen, rebuilt, faults

Run B, the partition's sign-off::

   PASS  mutants      2 of 2 items passed, 582 s
           note: all: set aside by rule, without proof, and redrawn: 1. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 2806 s
           note: density was not checked
   SIGNOFF PASS dtl_corr: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Run B, the project's own checks::

   budgets: 18 passed, 0 failed
   RESET CHECK PASS
   check floorplan: dtl_corr PASS (0 misses)
   check floorplan: bislig_dtl PASS (0 misses)
   equiv: EQUIVALENT (exit 0): ...; boxes, compared at their pins alone: 2; instances dropped: 0 in the golden, 153129 in the candidate; ...
   equiv: EQUIVALENT (exit 0): ...; boxes, compared at their pins alone: 7; instances dropped: 0 in the golden, 207528 in the candidate; ...
   SCAN SIM PASS
   SCAN SIM PASS
   flat-timing: passed, summary in build/flat/summary.txt
   real	72m59.385s

The top's ``rtl`` note is why ``make equiv-routed`` was added: the equivalence proof of the
top's routed netlist covers the gain multiplier's registers that sign-off's own comparison
leaves to random cycles. That proof holds ``scan_en`` at 0 and compares the partitions at their
pins, and the partition's routed netlist is proved on its own.

Left out of these runs
----------------------

* The kit's extra DRC rules at the top (``[decks] extra_rules = false`` in
  ``signoff/bislig_dtl.toml``). They run at the partition in every whole run. A separate run
  of them at the top is in the record *Extra DRC rules at the top*.
* The kit's density rules, at both levels (``[decks] density`` is not set). The layouts hold
  fill cells only and no metal fill; the partition fails them (record *Density rules of the
  partition*).
* The stricter antenna deck, which was run once by hand on these same GDS files (record
  *Stricter antenna check*).
