Power
=====

The sign-off command measures the power of each level at the typical corner (``typ_1p20V_25C``)
in mode ``func``, with the toggle rates of the testbench's ``workload`` run, and writes the power
of every leaf instance to ``power/instances.tsv`` in its folder. This record gives those figures
for the signed-off layouts and breaks each level's total down by unit and by kind. Glitch power
is left out, because the toggle rates come from a simulation without cell delays. The SRAM
figures rest on the scalar power values of the kit's SRAM Liberty.

At the top, the four partitions (``u_corr0`` to ``u_corr3``) have no power in
``instances.tsv``. The sign-off command counts each of them at the total of the partition's own
run instead. So the top's total and macro figures include the partitions, while its internal,
switching and leakage figures cover only the top's own cells.

Breakdown
---------

``scripts/power_breakdown.py`` reads ``report.json``, ``power/instances.tsv``,
``layout/final.v`` and the Liberty files named in ``power/power.tcl`` of one sign-off folder,
and prints the tables below (``--tsv FILE`` writes every unit and kind as a row). At the top,
give it the partition's sign-off folder with ``--top-partition-power`` so that each partition
takes that run's power, as the sign-off command does. The script exits with 1 when the sum is
more than 0.1% away from ``power_mw`` or when a row, an instance or a Liberty cell cannot be
read.

Registers, clock gates and macros take their unit from their instance names. Every other cell is
followed forward through ``final.v`` until the registers, macros and output ports that it
drives, and takes the unit that most of them belong to. Where units tie, the cell's power is
split evenly between them, and the cell counts in fractions. Cells without an output (fill,
decap and antenna diodes) have no unit and appear as ``(none)``.

================  ==================================================================================
unit              instances
================  ==================================================================================
lag counters      ``g_group[*].u_group.g_lag[*].u_lag.real_count[*]`` and ``imaginary_count[*]``
lag chain         ``g_group[*].u_group.g_lag[*].u_lag.chain[*]``
gates             ``g_group[*].u_group.u_gate.u_cell``, one per group of 8 lags
swept words       ``g_group[*].u_group.swept[*]``
group copies      the other registers of ``g_group[*].u_group`` (``feedback_sign``, ``feedback_valid``,
                  ``sweep_hit``, ``sweep_index``)
port registers    the partition's registers of its ports (``broadcast_sign``, ``pass``, ``bank`` and others)
ports             cells that drive only output ports
other units       the first level of the hierarchy (``u_sweep``, ``u_corr0``), the second below
                  ``u_datapath``, and one unit for each generate loop (``g_bank[*].u_bank``)
================  ==================================================================================

=======================  =========================================================================
kind                     cells
=======================  =========================================================================
registers                flip-flops
clock gates              ``sg13g2_slgcp_1``
lockup latches           latches named ``scan_lockup_*``
clock tree               buffers and inverters on clock nets, traced back from the clock pins of
                         registers, gates and macros, and cells named ``clkbuf_*`` or ``clkload*``
hold and repair buffers  cells named ``hold*``, ``rebuffer*``, ``split*``, ``fanout*``,
                         ``load_slew*``, ``max_cap*``, ``input*``, ``output*`` and
                         ``scan_in_buffer_*`` or ``scan_out_buffer_*``
other logic              all other cells with an output, the repair's ``remap*`` gates included
tie cells                ``sg13g2_tiehi``, ``sg13g2_tielo``
antenna diodes           ``sg13g2_antennanp``
fill and decap           ``sg13g2_fill_*``, ``sg13g2_decap_*``
macros                   the SRAMs, and the partitions at the top
=======================  =========================================================================

The columns of the unit tables are the groups of ``report.json``: registers with the lockup
latches (sequential), the clock tree with the gates (clock), the other standard cells
(combinational) and the macros. The script prints its sums of these columns beside the figures
of ``report.json``. For release 1.2 they were equal to 0.001 mW at every level.

Release 1.2
-----------

Sign-off runs S41 to S44 measured the layouts of release 1.2 in the clone of commit 809578f
(record *Release 1.2 runs*, section "Second run, at 809578f"). The tables come from these
commands in the working checkout, where ``SIGNOFF`` stands for the clone's ``build/signoff``::

   python3 scripts/power_breakdown.py SIGNOFF/dtl_corr
   python3 scripts/power_breakdown.py SIGNOFF/bislig_dtl --top-partition-power SIGNOFF/dtl_corr
   python3 scripts/power_breakdown.py SIGNOFF/dtl_corr_l128
   python3 scripts/power_breakdown.py SIGNOFF/bislig_dtl_l128 --top-partition-power SIGNOFF/dtl_corr_l128

Each took 1.6 to 2.6 s. The figures of ``report.json``, in mW:

===  ===================  =============  ======  =====  ==========  =============  ======  =========  ========  =======
run  level                ``final.gds``   total  clock  sequential  combinational   macro  switching  internal  leakage
===  ===================  =============  ======  =====  ==========  =============  ======  =========  ========  =======
S41  ``dtl_corr``         a13eaf63943e    35.77   6.95       18.96           2.94    6.91       7.33     28.39     0.04
S42  ``bislig_dtl``       2611002ec68f   178.65   5.74       15.25           5.19  152.48       7.60     27.94     0.05
S43  ``dtl_corr_l128``    534e02d2f323    37.49   7.24       20.15           3.09    7.01       7.57     29.88     0.04
S44  ``bislig_dtl_l128``  486158919289   185.52   5.87       15.24           5.03  159.38       7.42     28.09     0.05
===  ===================  =============  ======  =====  ==========  =============  ======  =========  ========  =======

The workload runs for 248.57 us at 120 lags and 263.03 us at 128, with ``clk`` at 7.52 ns.

``dtl_corr``
~~~~~~~~~~~~

S41, 35.77 mW. The 374 cells split between tied units carry 0.184 mW.

====================  =====  =========  =====  =====  ======  =========  =====
unit                  cells  registers  clock  logic  macros  total, mW  share
====================  =====  =========  =====  =====  ======  =========  =====
lag counters          15181     13.468  4.457  2.481   0.000     20.406  57.1%
``g_bank[*].u_bank``    816      0.472  0.196  0.150   6.910      7.728  21.6%
lag chain               652      2.110  1.301  0.001   0.000      3.412   9.5%
``u_sweep``             502      0.842  0.286  0.146   0.000      1.274   3.6%
swept words            2429      0.896  0.326  0.041   0.000      1.263   3.5%
group copies            246      0.879  0.195  0.077   0.000      1.152   3.2%
``u_readout``           213      0.254  0.098  0.007   0.000      0.359   1.0%
gates                    33      0.000  0.089  0.000   0.000      0.089   0.2%
port registers           22      0.043  0.005  0.001   0.000      0.049   0.1%
(none)                51347      0.000  0.000  0.032   0.000      0.032   0.1%
ports                    74      0.000  0.000  0.001   0.000      0.001   0.0%
====================  =====  =========  =====  =====  ======  =========  =====

=======================  =====  ========  =========  =======  =========  =====
kind                     cells  internal  switching  leakage  total, mW  share
=======================  =====  ========  =========  =======  =========  =====
registers                 3253    18.243      0.651    0.002     18.896  52.8%
macros                       2     6.898      0.012    0.000      6.910  19.3%
clock tree                 761     1.937      4.928    0.000      6.865  19.2%
other logic              13179     1.081      1.518    0.002      2.601   7.3%
hold and repair buffers   2420     0.112      0.192    0.000      0.305   0.9%
clock gates                 15     0.059      0.030    0.000      0.089   0.2%
lockup latches              15     0.065      0.002    0.000      0.067   0.2%
fill and decap           51320     0.000      0.000    0.032      0.032   0.1%
tie cells                  523     0.000      0.000    0.000      0.000   0.0%
antenna diodes              27     0.000      0.000    0.000      0.000   0.0%
=======================  =====  ========  =========  =======  =========  =====

``bislig_dtl``
~~~~~~~~~~~~~~

S42, 178.65 mW, with each partition at the 35.77 mW of S41. The 54 cells split between tied
units carry 0.188 mW.

=============================  =====  =========  =====  =====  ======  =========  =====
unit                           cells  registers  clock  logic  macros  total, mW  share
=============================  =====  =========  =====  =====  ======  =========  =====
``u_corr3``                       15      0.000  0.015  0.000  35.765     35.780  20.0%
``u_corr2``                       10      0.000  0.014  0.000  35.765     35.780  20.0%
``u_corr0``                       22      0.000  0.008  0.004  35.765     35.778  20.0%
``u_corr1``                        8      0.000  0.008  0.000  35.765     35.773  20.0%
``u_datapath.u_delay``          1316      1.223  0.460  0.434   9.414     11.531   6.5%
``u_datapath.u_interpolator``   6328      2.793  0.956  2.336   0.000      6.085   3.4%
``u_datapath.u_gain``           3727      1.135  0.377  1.614   0.000      3.126   1.7%
``u_readout``                   1998      2.043  1.071  0.011   0.000      3.125   1.7%
``u_datapath.u_output``          343      1.643  0.501  0.002   0.000      2.146   1.2%
``u_discriminator``             3264      1.355  0.568  0.006   0.000      1.929   1.1%
``u_loops``                     4602      1.325  0.552  0.004   0.000      1.882   1.1%
``g_link[*].u_link``             384      1.055  0.389  0.012   0.000      1.456   0.8%
``u_datapath.u_coefficients``   1008      0.939  0.277  0.001   0.002      1.219   0.7%
``u_regs``                       701      0.696  0.263  0.006   0.000      0.965   0.5%
``u_datapath.u_input``           156      0.472  0.068  0.313   0.000      0.853   0.5%
``u_period``                     379      0.379  0.145  0.005   0.000      0.529   0.3%
ports                            138      0.000  0.000  0.387   0.000      0.387   0.2%
``u_apb``                        407      0.172  0.064  0.008   0.000      0.245   0.1%
(none)                         69051      0.000  0.000  0.044   0.000      0.044   0.0%
``u_main_reset``                   3      0.012  0.000  0.000   0.000      0.012   0.0%
``u_apb_reset``                    2      0.004  0.000  0.000   0.000      0.004   0.0%
``u_main_view``                    3      0.004  0.000  0.000   0.000      0.004   0.0%
=============================  =====  =========  =====  =====  ======  =========  =====

=======================  =====  ========  =========  =======  =========  =====
kind                     cells  internal  switching  leakage  total, mW  share
=======================  =====  ========  =========  =======  =========  =====
macros                       7   122.977     29.350    0.150    152.477  85.3%
registers                 2360    14.413      0.838    0.002     15.252   8.5%
clock tree                 568     2.560      3.176    0.000      5.736   3.2%
other logic              17736     1.320      2.244    0.002      3.566   2.0%
hold and repair buffers   3455     0.250      1.328    0.001      1.578   0.9%
fill and decap           68779     0.000      0.000    0.044      0.044   0.0%
tie cells                  688     0.000      0.000    0.000      0.000   0.0%
antenna diodes             272     0.000      0.000    0.000      0.000   0.0%
=======================  =====  ========  =========  =======  =========  =====

``dtl_corr_l128``
~~~~~~~~~~~~~~~~~

S43, 37.49 mW. The 333 cells split between tied units carry 0.089 mW.

====================  =====  =========  =====  =====  ======  =========  =====
unit                  cells  registers  clock  logic  macros  total, mW  share
====================  =====  =========  =====  =====  ======  =========  =====
lag counters          16056     14.377  4.580  2.634   0.000     21.590  57.6%
``g_bank[*].u_bank``    813      0.470  0.190  0.154   7.006      7.821  20.9%
lag chain               638      2.253  1.516  0.001   0.000      3.771  10.1%
swept words            2527      0.953  0.348  0.041   0.000      1.342   3.6%
``u_sweep``             479      0.845  0.225  0.139   0.000      1.210   3.2%
group copies            239      0.943  0.145  0.084   0.000      1.172   3.1%
``u_readout``           198      0.269  0.112  0.003   0.000      0.384   1.0%
gates                    37      0.000  0.104  0.000   0.000      0.104   0.3%
port registers           20      0.041  0.016  0.001   0.000      0.058   0.2%
(none)                53166      0.000  0.000  0.034   0.000      0.034   0.1%
ports                    74      0.000  0.000  0.003   0.000      0.003   0.0%
====================  =====  =========  =====  =====  ======  =========  =====

=======================  =====  ========  =========  =======  =========  =====
kind                     cells  internal  switching  leakage  total, mW  share
=======================  =====  ========  =========  =======  =========  =====
registers                 3455    19.371      0.701    0.002     20.075  53.5%
clock tree                 727     2.123      5.015    0.000      7.138  19.0%
macros                       2     6.993      0.013    0.000      7.006  18.7%
other logic              14004     1.139      1.620    0.002      2.760   7.4%
hold and repair buffers   2338     0.120      0.180    0.000      0.300   0.8%
clock gates                 16     0.063      0.035    0.000      0.099   0.3%
lockup latches              16     0.070      0.006    0.000      0.077   0.2%
fill and decap           53139     0.000      0.000    0.034      0.034   0.1%
tie cells                  524     0.000      0.000    0.000      0.000   0.0%
antenna diodes              27     0.000      0.000    0.000      0.000   0.0%
=======================  =====  ========  =========  =======  =========  =====

``bislig_dtl_l128``
~~~~~~~~~~~~~~~~~~~

S44, 185.52 mW, with each partition at the 37.49 mW of S43. The 71 cells split between tied
units carry 0.249 mW.

=============================  =====  =========  =====  =====  ======  =========  =====
unit                           cells  registers  clock  logic  macros  total, mW  share
=============================  =====  =========  =====  =====  ======  =========  =====
``u_corr0``                       32      0.000  0.013  0.004  37.489     37.506  20.2%
``u_corr2``                       11      0.000  0.011  0.000  37.489     37.500  20.2%
``u_corr1``                       10      0.000  0.011  0.000  37.489     37.499  20.2%
``u_corr3``                       14      0.000  0.008  0.001  37.489     37.498  20.2%
``u_datapath.u_delay``          1292      1.210  0.388  0.433   9.422     11.454   6.2%
``u_datapath.u_interpolator``   6360      2.771  1.030  2.303   0.000      6.104   3.3%
``u_readout``                   1834      2.052  1.132  0.010   0.000      3.194   1.7%
``u_datapath.u_gain``           3752      1.133  0.329  1.513   0.000      2.975   1.6%
``u_datapath.u_output``          328      1.650  0.414  0.007   0.000      2.072   1.1%
``u_loops``                     4673      1.328  0.662  0.015   0.000      2.006   1.1%
``u_discriminator``             3162      1.355  0.554  0.001   0.000      1.910   1.0%
``g_link[*].u_link``             383      1.059  0.488  0.015   0.000      1.562   0.8%
``u_datapath.u_coefficients``    979      0.939  0.268  0.001   0.001      1.210   0.7%
``u_regs``                       718      0.698  0.262  0.008   0.000      0.969   0.5%
``u_datapath.u_input``           170      0.460  0.101  0.292   0.000      0.852   0.5%
``u_period``                     384      0.386  0.134  0.005   0.000      0.525   0.3%
ports                            140      0.000  0.000  0.371   0.000      0.371   0.2%
``u_apb``                        387      0.172  0.062  0.008   0.000      0.242   0.1%
(none)                         71694      0.000  0.000  0.046   0.000      0.046   0.0%
``u_main_reset``                   4      0.012  0.000  0.000   0.000      0.012   0.0%
``u_main_view``                    4      0.005  0.000  0.000   0.000      0.005   0.0%
``u_apb_reset``                    4      0.004  0.000  0.000   0.000      0.004   0.0%
=============================  =====  =========  =====  =====  ======  =========  =====

=======================  =====  ========  =========  =======  =========  =====
kind                     cells  internal  switching  leakage  total, mW  share
=======================  =====  ========  =========  =======  =========  =====
macros                       7   128.917     30.305    0.157    159.379  85.9%
registers                 2362    14.433      0.800    0.002     15.235   8.2%
clock tree                 570     2.707      3.161    0.000      5.868   3.2%
other logic              17460     1.303      2.197    0.002      3.502   1.9%
hold and repair buffers   3551     0.251      1.234    0.001      1.486   0.8%
fill and decap           71422     0.000      0.000    0.046      0.046   0.0%
tie cells                  689     0.000      0.000    0.000      0.000   0.0%
antenna diodes             272     0.000      0.000    0.000      0.000   0.0%
=======================  =====  ========  =========  =======  =========  =====

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The lag counters carry most of the partition's power, 20.41 mW of 35.77 mW (57.1%). Their
2400 flip-flops take 13.40 mW (37.5%), and 14 lockup latches that feed their scan inputs add
0.06 mW. The clock tree below the 15 gates, which feeds nothing else, takes 4.46 mW (12.5%),
and the gates themselves take 0.09 mW. Nearly all of the flip-flops' power is internal power
(13.03 mW), and a counter flip-flop takes 5.59 uW on average, close to the 5.85 uW of a lag
chain flip-flop, which is clocked in every cycle. The toggle rates in
``activity/activity.tcl`` show why. ``bc_valid`` is high in 99.1% of the workload, and each
gate's ``GCLK`` passes 99.1% of the edges of ``CLK``, so every counter register of a group is
clocked in nearly every cycle, although at most one of each lag's two counters steps. A
counter bit's output changes 0.105 times per cycle on average. The banks follow with 7.73 mW
(21.6%), 6.91 mW of it in their two SRAMs, and then the lag chain with 3.41 mW (9.5%). The
ungated clock tree (2.41 mW) feeds the gates and every other register. By the majority rule its
upper levels fall to the lag chain, whose 360 registers are the largest group of its sinks, so
part of the lag chain's 1.30 mW of clock is the common tree.

The lag chain has almost no buffers to pay for. 357 of its 360 registers take their data
straight from the output of the register before them. The other three, ``chain[0]`` to
``chain[2]`` of the first lag, take ``lag_in`` through an input buffer and a hold buffer
(``hold3042`` to ``hold3044``, ``sg13g2_dlygate4sd3_1``). These hold buffers take 0.0009 mW,
and 0.0012 mW with the input buffers. Every hold and repair buffer that falls to the lag chain,
106 cells, takes 0.0012 mW. At the top, the partitions' ``lag_out`` and ``lag_in`` are joined
by plain nets, and three buffers on the ``lag_in`` of ``u_corr0`` (no hold buffers) take
0.003 mW. The derivative's partition is built the same way (381 of 384 registers fed directly,
three hold buffers of 0.0009 mW).

At the top, the four partitions take 143.06 mW of 178.65 mW (80.1%) and the top's own cells
35.59 mW. Of the top's units, the delay memory ``u_datapath.u_delay`` takes the most, 11.53 mW
(6.5%). Its two SRAMs, ``u_datapath.u_delay.g_bank[0].u_sram.u_macro`` and ``g_bank[1]``,
take 4.71 mW each, together 9.41 mW (5.3% of the total and 26% of the top's own power), nearly
all of it internal power. In the workload each of them reads on port A in 99.9% of the cycles
(``A_REN``) and writes on port B in 50% (``B_WEN``). The coefficient SRAM takes 0.0015 mW. The
next units are the interpolator (6.09 mW), the gain multiplier (3.13 mW), the readout
(3.13 mW) and the output stage (2.15 mW). By kind, the top's own cells spend 15.25 mW in
registers, 5.74 mW in the clock tree, 3.57 mW in other logic and 1.58 mW in hold and repair
buffers, most of the last as switching power.

The derivative shows the same picture. Its partition takes 37.49 mW, of which the lag counters
take 21.59 mW (57.6%), their 2560 flip-flops 14.30 mW (38.1%) and the clock tree below the
16 gates 4.58 mW (12.2%). Its top takes 185.52 mW, the partitions 149.96 mW of it (80.8%) and the delay
memory's SRAMs 9.42 mW (5.1%).

Note that at every two-port SRAM, ``MEN`` carries the same signal as ``REN`` on port A and
as ``WEN`` on port B (one net, or hold buffer copies of one net). The measured SRAM figures fit
the clock pins' tables of the kit only if the power analysis takes the two pins of each pair as
independent. An access whose enable is high in half of the cycles, such as the delay memory's
writes, would then be counted in a quarter of them, so the SRAM figures above are probably low.
This was not checked further, and the figures are given as measured.

Release 1.3
-----------

Release 1.3 (commit 387ea09) takes the power of every level below its target in the
specification (*Bislig-DTL specification*, section "Power"). Each change was judged first by
``make power-estimate-LEVEL``, which times the globally routed layout with the workload's
activity and wires estimated from the placement (``flow/scripts/power_estimate.tcl``). The
activity comes from sign-off's power check run on the stage's DEF, which simulates that netlist
on the workload and stops at extraction, since the DEF has no wires yet. At the tops the
partitions carry no power in this estimate, so it covers the top's own cells.

Global route
~~~~~~~~~~~~

Estimates in mW at the typical corner. Release 1.2's are of its layouts in the clone of 809578f,
release 1.3's of the layouts that its release run rebuilt byte for byte (the partitions from the
working checkout at 7c4fe8b, the tops from 387ea09).

======================  =======  ==========  =====  ======  =============  =====
level                   release  sequential  clock   macro  combinational  total
======================  =======  ==========  =====  ======  =============  =====
``dtl_corr``            1.2           18.8   6.73    6.90           2.74   35.2
``dtl_corr``            1.3           15.0   5.72    6.90           2.81   30.4
``dtl_corr_l128``       1.2           20.0   7.00    6.99           2.90   36.9
``dtl_corr_l128``       1.3           14.7   6.68    6.99           2.98   31.3
``bislig_dtl``, own     1.2           14.9   5.40    9.40           4.38   34.1
``bislig_dtl``, own     1.3           15.0   5.47    4.25           4.37   29.1
``bislig_dtl_l128``,    1.2           14.9   5.54    9.40           4.32   34.2
own
``bislig_dtl_l128``,    1.3           15.0   5.33    4.25           4.45   29.0
own
======================  =======  ==========  =====  ======  =============  =====

The counter gates attack the partition's sequential figure (the counters' registers alone went
from 13.37 to 9.64 mW at 120 lags and from 14.26 to 9.01 mW at 128 in these estimates) and the
clock tree below the gates. The delay memory's single read attacks the top's macro figure. The
estimate of release 1.2's partition came within 0.6 mW of its sign-off figure (35.2 against
35.77 mW).

Sign-off
~~~~~~~~

The release run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 387ea09,
measured (figures of ``report.json``, in mW):

===  ===================  =============  ======  =====  ==========  =============  ======  =========  ========  =======
run  level                ``final.gds``   total  clock  sequential  combinational   macro  switching  internal  leakage
===  ===================  =============  ======  =====  ==========  =============  ======  =========  ========  =======
S53  ``dtl_corr``         d900a9506266    31.02   5.90       15.19           3.02    6.91       6.25     24.73     0.04
S54  ``bislig_dtl``       d92880a5a7bb   154.53   5.78       15.30           5.11  128.34       7.53     22.89     0.05
S55  ``dtl_corr_l128``    dadd1e0dcfa5    31.92   6.89       14.84           3.20    7.00       6.46     25.42     0.04
S56  ``bislig_dtl_l128``  bfff6fc0b0d8   158.08   5.65       15.29           5.18  131.96       7.49     22.86     0.05
===  ===================  =============  ======  =====  ==========  =============  ======  =========  ========  =======

=====================  =============  ======  =========  =====
level                  release 1.2    target  release    saved
                                              1.3
=====================  =============  ======  =========  =====
``dtl_corr``           35.77          32.1    31.02      13.3%
``bislig_dtl``         178.65         160.7   154.53     13.5%
``dtl_corr_l128``      37.49          33.7    31.92      14.9%
``bislig_dtl_l128``    185.52         166.9   158.08     14.8%
=====================  =============  ======  =========  =====

At 120 lags a gate serves one part of two neighbouring lags (120 gates), at 128 lags one
counter (256 gates), because the 120-lag partition's locked outline had room for half the gates
(*Bislig-DTL plan*, section "Scan and clock gating"). The 128-lag partition saves more on its registers (9.07
against 9.69 mW for 8 more lags) but spends it on its gates and their buffers (1.73 against
0.85 mW) and on a larger clock tree (6.89 against 5.90 mW), so both partitions come out near
31 to 32 mW.

The tables below come from the same commands as release 1.2's, run with the script of commit
5cb973b, which counts the counters' gates as a unit of their own, on the release run's
sign-off folders. At 120 lags the gates' unit holds their clock buffers too.

``dtl_corr``
~~~~~~~~~~~~

S53, 31.02 mW. The 347 cells split between tied units carry 0.145 mW.

====================  =====  =========  =====  =====  ======  =========  =====
unit                  cells  registers  clock  logic  macros  total, mW  share
====================  =====  =========  =====  =====  ======  =========  =====
lag counters          15139      9.691  2.379  2.502   0.000     14.572  47.0%
``g_bank[*].u_bank``    828      0.467  0.218  0.153   6.909      7.747  25.0%
lag chain               628      2.102  1.469  0.001   0.000      3.572  11.5%
swept words            2443      0.895  0.436  0.041   0.000      1.372   4.4%
``u_sweep``             514      0.836  0.315  0.143   0.000      1.294   4.2%
group copies            238      0.896  0.181  0.076   0.000      1.154   3.7%
gates                   291      0.000  0.794  0.052   0.000      0.845   2.7%
``u_readout``           198      0.255  0.105  0.008   0.000      0.369   1.2%
port registers           24      0.045  0.005  0.001   0.000      0.051   0.2%
(none)                51480      0.000  0.000  0.033   0.000      0.033   0.1%
ports                    75      0.000  0.000  0.007   0.000      0.007   0.0%
====================  =====  =========  =====  =====  ======  =========  =====

=======================  =====  ========  =========  =======  =========  =====
kind                     cells  internal  switching  leakage  total, mW  share
=======================  =====  ========  =========  =======  =========  =====
registers                 3253    14.511      0.672    0.002     15.186  49.0%
macros                       2     6.898      0.011    0.000      6.909  22.3%
clock tree                 856     1.573      3.642    0.000      5.215  16.8%
other logic              13258     1.065      1.612    0.002      2.679   8.6%
clock gates                120     0.557      0.130    0.000      0.687   2.2%
hold and repair buffers   2378     0.122      0.183    0.000      0.305   1.0%
fill and decap           51453     0.000      0.000    0.033      0.033   0.1%
lockup latches               1     0.002      0.000    0.000      0.002   0.0%
tie cells                  509     0.000      0.000    0.000      0.000   0.0%
antenna diodes              27     0.000      0.000    0.000      0.000   0.0%
=======================  =====  ========  =========  =======  =========  =====

``bislig_dtl``
~~~~~~~~~~~~~~

S54, 154.53 mW, with each partition at the 31.02 mW of S53. The 63 cells split between tied
units carry 0.107 mW. The delay memory's unit fell from 11.53 to 6.38 mW and its two SRAMs from
9.41 to 4.27 mW.

=============================  =====  =========  =====  =====  ======  =========  =====
unit                           cells  registers  clock  logic  macros  total, mW  share
=============================  =====  =========  =====  =====  ======  =========  =====
``u_corr1``                       10      0.000  0.017  0.000  31.016     31.033  20.1%
``u_corr0``                       22      0.000  0.013  0.004  31.016     31.033  20.1%
``u_corr3``                       12      0.000  0.014  0.000  31.016     31.030  20.1%
``u_corr2``                       10      0.000  0.013  0.000  31.016     31.029  20.1%
``u_datapath.u_delay``          1300      1.281  0.415  0.416   4.270      6.382   4.1%
``u_datapath.u_interpolator``   6366      2.775  0.939  2.304   0.000      6.018   3.9%
``u_readout``                   2036      2.048  1.134  0.012   0.000      3.193   2.1%
``u_datapath.u_gain``           3725      1.135  0.356  1.574   0.000      3.066   2.0%
``u_datapath.u_output``          343      1.635  0.443  0.000   0.000      2.078   1.3%
``u_loops``                     4642      1.332  0.687  0.004   0.000      2.023   1.3%
``u_discriminator``             3252      1.355  0.540  0.002   0.000      1.896   1.2%
``g_link[*].u_link``             368      1.052  0.446  0.014   0.000      1.513   1.0%
``u_datapath.u_coefficients``    985      0.950  0.231  0.001   0.002      1.184   0.8%
``u_regs``                       731      0.696  0.235  0.012   0.000      0.943   0.6%
``u_datapath.u_input``           163      0.476  0.094  0.290   0.000      0.860   0.6%
``u_period``                     370      0.377  0.140  0.004   0.000      0.521   0.3%
ports                            140      0.000  0.000  0.421   0.000      0.421   0.3%
``u_apb``                        400      0.172  0.065  0.009   0.000      0.246   0.2%
(none)                         69300      0.000  0.000  0.045   0.000      0.045   0.0%
``u_main_reset``                   2      0.012  0.000  0.000   0.000      0.012   0.0%
``u_apb_reset``                    3      0.004  0.000  0.000   0.000      0.004   0.0%
``u_main_view``                    2      0.004  0.000  0.000   0.000      0.004   0.0%
=============================  =====  =========  =====  =====  ======  =========  =====

=======================  =====  ========  =========  =======  =========  =====
kind                     cells  internal  switching  leakage  total, mW  share
=======================  =====  ========  =========  =======  =========  =====
macros                       7   103.163     25.021    0.152    128.336  83.0%
registers                 2371    14.476      0.827    0.002     15.304   9.9%
clock tree                 586     2.614      3.167    0.000      5.781   3.7%
other logic              17940     1.318      2.249    0.002      3.569   2.3%
hold and repair buffers   3289     0.233      1.265    0.000      1.498   1.0%
fill and decap           69028     0.000      0.000    0.045      0.045   0.0%
tie cells                  690     0.000      0.000    0.000      0.000   0.0%
antenna diodes             272     0.000      0.000    0.000      0.000   0.0%
=======================  =====  ========  =========  =======  =========  =====

``dtl_corr_l128``
~~~~~~~~~~~~~~~~~

S55, 31.92 mW. The 371 cells split between tied units carry 0.177 mW.

====================  =====  =========  =====  =====  ======  =========  =====
unit                  cells  registers  clock  logic  macros  total, mW  share
====================  =====  =========  =====  =====  ======  =========  =====
lag counters          16573      9.071  2.134  2.717   0.000     13.922  43.6%
``g_bank[*].u_bank``    812      0.479  0.220  0.161   7.005      7.865  24.6%
lag chain               636      2.258  1.716  0.001   0.000      3.975  12.5%
gates                   365      0.000  1.732  0.002   0.000      1.735   5.4%
swept words            2556      0.947  0.456  0.042   0.000      1.445   4.5%
``u_sweep``             494      0.830  0.325  0.146   0.000      1.301   4.1%
group copies            239      0.944  0.186  0.086   0.000      1.216   3.8%
``u_readout``           190      0.263  0.116  0.002   0.000      0.381   1.2%
port registers           19      0.042  0.000  0.001   0.000      0.043   0.1%
(none)                54233      0.000  0.000  0.034   0.000      0.034   0.1%
ports                    73      0.000  0.000  0.002   0.000      0.002   0.0%
====================  =====  =========  =====  =====  ======  =========  =====

=======================  =====  ========  =========  =======  =========  =====
kind                     cells  internal  switching  leakage  total, mW  share
=======================  =====  ========  =========  =======  =========  =====
registers                 3455    14.112      0.716    0.002     14.830  46.5%
macros                       2     6.993      0.012    0.000      7.005  21.9%
clock tree                1144     1.851      3.701    0.000      5.552  17.4%
other logic              14188     1.160      1.670    0.002      2.832   8.9%
clock gates                256     1.167      0.166    0.000      1.333   4.2%
hold and repair buffers   2403     0.132      0.197    0.000      0.329   1.0%
fill and decap           54206     0.000      0.000    0.034      0.034   0.1%
lockup latches               1     0.005      0.000    0.000      0.005   0.0%
tie cells                  509     0.000      0.000    0.000      0.000   0.0%
antenna diodes              27     0.000      0.000    0.000      0.000   0.0%
=======================  =====  ========  =========  =======  =========  =====

``bislig_dtl_l128``
~~~~~~~~~~~~~~~~~~~

S56, 158.08 mW, with each partition at the 31.92 mW of S55. The 59 cells split between tied
units carry 0.296 mW.

=============================  =====  =========  =====  =====  ======  =========  =====
unit                           cells  registers  clock  logic  macros  total, mW  share
=============================  =====  =========  =====  =====  ======  =========  =====
``u_corr0``                       22      0.000  0.010  0.004  31.921     31.935  20.2%
``u_corr3``                       11      0.000  0.010  0.000  31.921     31.931  20.2%
``u_corr1``                       10      0.000  0.010  0.000  31.921     31.930  20.2%
``u_corr2``                        9      0.000  0.008  0.000  31.921     31.928  20.2%
``u_datapath.u_delay``          1328      1.272  0.361  0.426   4.271      6.330   4.0%
``u_datapath.u_interpolator``   6354      2.791  0.990  2.322   0.000      6.103   3.9%
``u_readout``                   1791      2.051  1.002  0.009   0.000      3.061   1.9%
``u_datapath.u_gain``           3715      1.116  0.297  1.573   0.000      2.986   1.9%
``u_datapath.u_output``          322      1.643  0.415  0.000   0.000      2.058   1.3%
``u_loops``                     4570      1.323  0.715  0.003   0.000      2.041   1.3%
``u_discriminator``             3150      1.355  0.574  0.001   0.000      1.930   1.2%
``g_link[*].u_link``             390      1.061  0.390  0.014   0.000      1.466   0.9%
``u_datapath.u_coefficients``    995      0.935  0.290  0.001   0.001      1.228   0.8%
``u_regs``                       708      0.700  0.280  0.017   0.000      0.997   0.6%
``u_datapath.u_input``           184      0.469  0.114  0.370   0.000      0.953   0.6%
``u_period``                     368      0.386  0.123  0.004   0.000      0.513   0.3%
ports                            110      0.000  0.000  0.382   0.000      0.382   0.2%
``u_apb``                        394      0.172  0.064  0.008   0.000      0.244   0.2%
(none)                         72395      0.000  0.000  0.047   0.000      0.047   0.0%
``u_main_reset``                   2      0.012  0.000  0.000   0.000      0.012   0.0%
``u_apb_reset``                    3      0.004  0.000  0.000   0.000      0.004   0.0%
``u_main_view``                    4      0.004  0.000  0.000   0.000      0.004   0.0%
=============================  =====  =========  =====  =====  ======  =========  =====

=======================  =====  ========  =========  =======  =========  =====
kind                     cells  internal  switching  leakage  total, mW  share
=======================  =====  ========  =========  =======  =========  =====
macros                       7   105.929     25.867    0.160    131.955  83.5%
registers                 2371    14.487      0.806    0.002     15.295   9.7%
clock tree                 521     2.563      3.087    0.000      5.650   3.6%
other logic              17501     1.316      2.277    0.002      3.595   2.3%
hold and repair buffers   3354     0.239      1.301    0.001      1.541   1.0%
fill and decap           72122     0.000      0.000    0.047      0.047   0.0%
tie cells                  689     0.000      0.000    0.000      0.000   0.0%
antenna diodes             272     0.000      0.000    0.000      0.000   0.0%
=======================  =====  ========  =========  =======  =========  =====
