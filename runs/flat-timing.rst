Flat timing
===========

Sources: df2d4cb with uncommitted changes.

The top's sign-off times the four copies of ``dtl_corr`` through the partition's timing view.
It therefore sees neither the paths inside a copy nor the copies' registers in its clock
figures. The flat run places the partition's routed netlist under ``u_corr0`` to ``u_corr3``,
reads the extracted parasitics of both levels, and times the whole chip against the top's
constraints in functional and shift mode.

The run
-------

You start it with::

   make flat-timing

It reads ``layout/final.v`` and ``parasitics/CORNER.spef`` from the sign-off outputs of both
levels, ``build/signoff/bislig_dtl`` and ``build/signoff/dtl_corr``. One session runs for each
mode (``func``, ``shift``) and corner (``slow_1p08V_125C``, ``fast_1p32V_m40C``), and each one
judges setup and hold. Every session writes its reports to ``build/flat/MODE/CORNER``:

===================  ================================================================
file                 contents
===================  ================================================================
``summary.txt``      slack of each group of paths, TNS, failing endpoints, the worst
                     path of each group, and clock insertion by level
``setup.rpt``        worst five setup paths of each path group
``hold.rpt``         worst five hold paths of each path group
``crossings.rpt``    two worst paths of each group, both sides
``clocks.rpt``       the timer's own clock latency and skew reports
``registers.tsv``    early and late clock arrival at every register
``check_setup.rpt``  the timer's check of the constraints
``run.log``          the session's log
===================  ================================================================

``build/flat/summary.txt`` collects the four summaries. You can set ``FLAT_TOP_DIR``,
``FLAT_PARTITION_DIR``, ``FLAT_SDC``, ``FLAT_MODES``, ``FLAT_CORNERS`` and ``FLAT_DIR`` on the
command line to time other inputs.

A session fails on any setup or hold violation, recovery, removal and clock gating checks
included. It also fails when an input file, a copy of the partition or the registers of a level
are missing, when a loaded net has no parasitics, and when a group of crossing paths finds no
constrained path in a mode that must have one. The constraints are the top's SDC as sign-off
reads it, with propagated clocks and its 5% derates. The script adds no exception, so the APB
crossing keeps its maximum delay of 7.52 ns without a hold check, and so do the two resets.
Note that the port budgets then count from the mean clock arrival over the registers of both
levels, where the top's own sign-off takes its own registers alone.

A register's insertion is the middle of its early and late clock arrival, which is the figure
that sign-off reports as ``clock_latency_ns``. The spread is the largest insertion less the
smallest, which is sign-off's ``clock_skew_ns`` for a single level. The memories are listed
apart from the registers and counted by clock pin.

Inputs
------

Both levels were timed on one layout each, the top's ``final.def`` 458b7846 and the partition's
``final.def`` ea2b734b. The partition's whole sign-off run passed. The top's whole run was still
going when ``make flat-timing`` read its outputs, which it writes at its start. They were the
same files as those of the top's partial sign-off run (``--only slack,electrical,clocks``) of
that layout, apart from the date line of each SPEF. An earlier call of the target met a restart
of the top's run, which cleared its folder, and it failed in its last session on the SPEF that
had gone.

The same layout was also timed with a top of its own, to check the top's sign-off parasitics
against a second extraction:

========  =========================================================================
top       netlist and parasitics
========  =========================================================================
sign-off  ``build/signoff/bislig_dtl``, as ``make flat-timing`` reads it
own       written from ``6_final.odb`` with ``extract_parasitics`` and the
          platform's ``IHP_rcx_patterns.rules``, with the capacitance scaled by
          1.12 at the slow corner and 0.88 at the fast one, as in sign-off's files
========  =========================================================================

Results
-------

Every session passed, with a TNS of 0 and no failing endpoint:

============  ===============  ===============  ===============  ===============
session       setup, sign-off  setup, own       hold, sign-off   hold, own
              top (ns)         top (ns)         top (ns)         top (ns)
============  ===============  ===============  ===============  ===============
func, slow    +0.4216          +0.3166          +0.1839          +0.1839
func, fast    +2.8632          +2.9636          +0.0547          +0.0547
shift, slow   +0.4894          +0.4881          +0.1839          +0.1839
shift, fast   +4.6675          +4.6899          +0.0548          +0.0548
============  ===============  ===============  ===============  ===============

The groups of paths in functional mode, setup at the slow corner and hold at the fast one, with
the sign-off top:

=============================================  ==========  =========
paths                                          setup (ns)  hold (ns)
=============================================  ==========  =========
inside the top                                 +0.4216     +0.1006
inside the partitions                          +1.0570     +0.0547
lag chain between instances                    +5.2489     +0.4611
lag chain to and from the top                  +3.9804     +0.6723
broadcast (``bc_*``)                           +5.0999     +0.1956
readout requests (``rd_en``, ``rd_addr``)      +4.2870     +0.2219
readout data (``rd_data``, ``rd_valid``)       +3.3313     +0.2636
reset (``rst_n``)                              +1.0463     +0.7940
test ports and sweep strap                     +1.8180     +0.1727
APB crossing, ``clk`` to ``pclk``              +6.0325     none
APB crossing, ``pclk`` to ``clk``              +1.0813     none
=============================================  ==========  =========

From ``build/flat/func/slow_1p08V_125C/summary.txt``::

   every path, setup +0.4216: u_readout.words[128]$_DFFE_PP0P_/Q -> u_discriminator.late_magnitude[31]$_DFF_PP0_/D
   lag chain between instances, setup +5.2489: u_corr0/g_group[14].u_group.g_lag[7].u_lag.chain[1]$_DFF_PN0_/Q -> u_corr1/g_group[0].u_group.g_lag[0].u_lag.chain[1]$_DFF_PN0_/D
   readout data (rd_data, rd_valid), setup +3.3313: u_corr0/u_readout.rd_data[27]$_DFFE_PN0P_/Q -> g_link[0].u_link.rd_data_north[27]$_DFF_PP0_/D

and from the fast corner::

   every path, hold +0.0547: u_corr0/u_sweep.write_data[29]$_DFF_PN0_/Q -> u_corr0/g_bank[0].u_bank.u_sram.u_macro/B_DIN[29]
   broadcast (bc_*) into the partitions, hold +0.1956: g_link[1].u_link.bc_sgn[0]$_DFF_PP0_/Q -> u_corr1/broadcast_sign[0]$_DFF_PN0_/D

The flat figures agree with each level's own sign-off where a path lies within one level. The
top's figures come from its partial run:

=========================================  ============  ========
figure                                     own sign-off  flat
=========================================  ============  ========
top, setup in functional mode, slow        +0.422013     +0.4216
top, hold of ``u_loops.delay_partial``     +0.100482     +0.1006
partition, hold at the fast corner         +0.054602     +0.0547
partition, recovery from ``rst_n``, slow   +0.953868     +1.0463
reset in shift mode, slow                  +1.901079     +0.4894
=========================================  ============  ========

The partition's recovery path meets the real reset from ``u_main_reset`` flat with more margin
than its input budget of 3.0 ns leaves. The reset in shift mode is the exception, as the next
section shows.

Clock insertion of ``clk`` with the sign-off top, in ns:

============  ========  ===================  ======  ======  ===================  ======
registers     count     slow, range          mean    spread  fast, range          spread
============  ========  ===================  ======  ======  ===================  ======
top           2,275     2.9279 to 3.1581     3.0193  0.2302  1.2114 to 1.2787     0.0673
``u_corr0``   3,253     2.9264 to 3.0948     3.0004  0.1684  1.2474 to 1.3198     0.0724
``u_corr1``   3,253     2.8828 to 3.0512     2.9568  0.1684  1.2454 to 1.3177     0.0724
``u_corr2``   3,253     2.9026 to 3.0710     2.9766  0.1684  1.2285 to 1.3008     0.0724
``u_corr3``   3,253     2.9220 to 3.0904     2.9961  0.1684  1.2400 to 1.3124     0.0724
both levels   15,287    2.8828 to 3.1581     2.9880  0.2753  1.2114 to 1.3198     0.1084
memories      21        2.9549 to 3.0740     2.9970  0.1191  1.2235 to 1.2727     0.0492
============  ========  ===================  ======  ======  ===================  ======

The top's own row repeats its sign-off figures (``clock_latency_ns`` 3.019,
``clock_skew_ns`` 0.230), and each copy's spread repeats the partition's 0.168. At the slow
corner the top's registers are clocked 19 to 62 ps after the copies' means, and at the fast
corner 24 to 43 ps before them. With the own top the spread over both levels was 0.3038 ns at
the slow corner and 0.1022 ns at the fast one. The timer's ``report_clock_skew`` gives 0.8889 ns
for ``clk`` at the slow corner, between a register and the clock gate that it enables, which is
no spread of register insertion.

A session of 106,416 cells took 6 to 10 s on 8 threads and ``make flat-timing`` 26 to 38 s in
all, while other jobs ran. With a load average of 17 on the 15 cores, a session took up to 29 s.

The reset in shift mode
-----------------------

In shift mode the SDC bounds both resets to 7.52 ns from the pin to every register, and the
bypass takes ``rst_n`` to every register of the copies too. The top's sign-off stops at the
copy's pin. There the view's setup check, 1.4 to 2.2 ns at the slow corner, is about the copy's
reset tree less the copy's own clock insertion. The constraint ignores clock latency, yet the
top is credited with the insertion inside the copy. Flat, the tree is timed from the pin to each
``RESET_B``, and it takes 2.81 ns of the 7.52::

   Fanout       Cap      Slew     Delay      Time   Description
        2    0.0255    0.0492    0.2117    4.0094 ^ u_corr3/input844/X (sg13g2_buf_8)
                       0.0558    0.0051    6.8228 ^ u_corr3/g_group[3].u_group.swept[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                 7.5200    7.5200   max_delay
                                -0.2078    7.3122   library recovery time
                                           0.4894   slack (MET)

The same path read +1.90 ns in the top's partial sign-off of this layout. On the earlier top
layout (``final.def`` a73b7a8a, whose partial sign-off read +0.72 ns at ``u_corr0/rst_n``), the
flat run failed here, as the reports in ``build/flat/scratch/earlier/layout-a73b7a8a`` show:

=========================  ===========  =========  ==================
top of layout a73b7a8a     setup (ns)   TNS (ns)   failing endpoints
=========================  ===========  =========  ==================
sign-off top               -0.6860      -334.5623  1,279
own top                    -0.5851      -250.9450  1,030
=========================  ===========  =========  ==================

The failing endpoints were reset pins of ``u_corr0`` to ``u_corr2``. In the top's present
layout the worst copy's reset arrives 1.2 ns sooner, and the run passes. Only the flat run shows
this margin, which is 1.41 ns smaller than the top's own sign-off reads.

A bad input
-----------

Two altered inputs each made the run fail, with the top's and the partition's sign-off outputs
otherwise unchanged. The evidence lies in ``build/flat/bad-spef`` and
``build/flat/bad-sdc``.

The first is the partition's SPEF with the capacitance of ``clknet_leaf_63_clk``, the clock net of
the memory of bank 0, made 50 times larger. The second is a copy of the SDC with a ``clk`` period
of 7.00 ns in place of 7.52.

==================  ==============  =================================================
input               session         result
==================  ==============  =================================================
scaled clock net    ``func``, fast  hold -0.0561 ns, TNS -2.3702 ns, 84 endpoints
shorter period      ``func``, slow  setup -0.0984 ns, TNS -0.1980 ns, 4 endpoints
==================  ==============  =================================================

Both ended with exit 2 from make, after lines such as::

   every path, hold -0.0561: u_corr0/u_sweep.read_address[7]$_DFF_PN0_/Q -> u_corr0/g_bank[0].u_bank.u_sram.u_macro/A_ADDR[7]
   flat timing: FAIL: hold fails by 0.0561 ns
   flat-timing: FAILED, summary in build/flat/bad-spef/run/summary.txt

The same leaf net scaled 20 times moved that hold slack by 30 ps only, and still passed. A
partition SPEF without three of its port nets failed on the annotation check
(``flat timing: FAIL: 12 loaded nets without parasitics``).

Not checked
-----------

The typical corner, slew, capacitance, fanout and pulse width limits are not judged, since
sign-off judges each level for them. The top's whole sign-off run had not ended, so its own
verdict on this layout is not known. The own extraction reads 0.10 ns less setup slack at the
slow corner than sign-off's, inside the top. ``check_setup`` names only gaps of the top's
constraints. ``rst_n`` and ``presetn`` have no input delay, since a maximum delay bounds them,
and six APB inputs (``paddr[1:0]``, ``penable``, ``pprot``) reach no timed endpoint. In shift
mode ``u_apb.main_ready`` is unconstrained too.
