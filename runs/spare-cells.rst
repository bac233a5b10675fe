Spare cells
===========

Release 1.4 puts islands of spare cells into the base layers of all four levels, so that a
later change of function can be made in the metal and via layers alone (*Bislig-DTL plan*,
section "Spare cells"). This record gives the islands that the floorplan script derived, the
checks of the islands on the routed layouts, and the three timing faults that the islands
brought out and their fixes. The release run (record *Release 1.4 runs*) gives the sign-off
figures, the power and the margins of the final layouts.

Islands
-------

``flow/floorplan.py`` sized each level from its synthesized netlist with the island's 272.16 um2
counted in the 48% start, and took the largest count of islands for which both the partition's
die and the top built from four of them stay within their locked dies::

   floorplan: dtl_corr 7 spare islands of 272.16 um2, 1905 um2
   floorplan: dtl_corr die 946.08 x 1224.72 um = 1158683 um2 (limit 1160000), utilization 48.0%
   floorplan: bislig_dtl die 3943.20 x 1598.94 um = 6304940 um2 (limit 6320000)
   floorplan: dtl_corr_l128 34 spare islands of 272.16 um2, 9253 um2
   floorplan: dtl_corr_l128 die 974.88 x 1262.52 um = 1230805 um2 (limit 1240000), utilization 48.0%
   floorplan: bislig_dtl_l128 die 4058.40 x 1636.74 um = 6642546 um2 (limit 6650000)

=====================  =======  =====  ==========  ===========  ===========
level                  islands  cells  spare area  die (um2)    release 1.3
=====================  =======  =====  ==========  ===========  ===========
``dtl_corr``           7        119    1,905 um2   1,158,683    1,156,332
``bislig_dtl``         24       408    6,532 um2   6,304,940    6,292,660
``dtl_corr_l128``      34       578    9,253 um2   1,230,805    1,213,797
``bislig_dtl_l128``    23       391    6,260 um2   6,642,546    6,561,816
=====================  =======  =====  ==========  ===========  ===========

The tops' counts are their own islands; each top also holds four copies of its partition's.
An eighth island at 120 lags would make the partition 1,162,259 um2, over its limit, and a 35th
at 128 lags the top 6,657,886 um2, over its limit.

Island check
------------

``make check-floorplan`` at both builds read the routed and filled DEF of every level with
``--islands`` and passed, for example at 120 lags::

   ok   7 spare islands in the outline, 7 sites
   ok   28 spare ties, each with at most 8 loads
   ok   119 spare cells in 7 islands, fixed at their sites, tied, flops on clk (14)
   ok   24 spare islands in the outline, 24 sites
   ok   96 spare ties, each with at most 8 loads
   ok   408 spare cells in 24 islands, fixed at their sites, tied, flops on clk (48)

``make check-islands-fixture`` spoiled the partition's placement four ways, and the check failed
each one::

   MISS 119 spare cells in 7 islands, ..., not: spare_0_nand2_0 is PLACED, not FIXED
   MISS 119 spare cells in 7 islands, ..., not: island 1 at (773.0, 400.7), away from its site (473.0, 401.2)
   MISS 28 spare ties, each with at most 8 loads, not spare_0_tielo_0 (9)
   MISS 119 spare cells in 7 islands, ..., not: spare_0_flop_0/CLK is on no port, not the free branch of clk

The scan shift simulation (``make scan-sim-LEVEL``) passed through every chain with the spare
flops in it, for example the top at 120 lags with 2,418 of 2,418 scan flops in its chains and
0 wrong bits in each of its 20 chains.

Timing faults and fixes
-----------------------

The first layouts with the islands (built from commit 86f97d6) passed sign-off's checks where
they were judged, but three figures fell below release 1.3's margin rule, which holds setup at
release 1.3's figure or +0.25 ns, whichever is lower, and hold at +0.05 ns.

The derivative partition's hold at the fast corner fell to +0.031 ns (sign-off run of the
partition, before its record was rewritten), on the sweep's read address into a bank SRAM::

   u_sweep.read_address[3]$_DFF_PN0_ -> g_bank[1].u_bank.u_sram.u_macro/A_ADDR[3]   +0.0315 ns

The flow's own extraction loads that net with 145 fF where sign-off's gives 109 fF, and read
+0.075 ns. With the partition's hold margin of the repairs raised from 0.1 to 0.14 ns at 128
lags alone, a timing-only sign-off of the rebuilt partition read +0.107 ns of hold and
+0.968 ns of setup (release 1.3: +0.0506 and +0.967). An extra hold uncertainty at the SRAMs'
clock pins in the repair alone, tried in its place, gave +0.055 ns and was not kept.

The top's worst setup at 120 lags fell to +0.139 ns at sign-off (release 1.3: +0.528), on the
read of delay SRAM 1 into capture registers placed up to 0.7 mm from their pins, with a
``buf_1`` driving 170 fF at a slew of 1.07 ns. The placer pulls those registers toward the bank
multiplexer, and the islands under the SRAMs moved the placement enough to let it. Global
placement now ends by putting each of the 56 registers that take an SRAM output under its pin
(``flow/scripts/capture_at_pins.tcl``). That alone moved the worst path to the loop filter's
products at +0.127 ns, so the top's repairs also take a setup margin of 0.3 ns. With both, a
timing-only sign-off read +0.599 ns in ``func`` and +0.894 ns in ``shift``.

Flat timing with the hand-off's parasitics then read +0.201 ns in ``func`` at 120 lags, from
``u_loops.delay[24]`` into the address of delay SRAM 0, and -0.014 ns in ``shift`` on the reset
bypass into ``u_corr1``. The islands had taken the partition's clock insertion at the slow
corner from about 1.37 to 1.67 ns, against the 1.60 ns by which the top bounds its part of the
bypass. The top at 120 lags now runs the same sizing ECO against the corner extraction rules
as the derivative's, with a margin of 0.30 ns at both builds, and the bypass bound takes
1.90 ns. The derivative's sizing ECO first stopped on legalization (``DPL-0038``, 2 sites short),
because it made room for a resized cell only under its new outline. It now takes out the fill
and decap cells within the cell's growth and 10 um of either edge in its row. The ECO stages
reported, with the corner rules at the slow corner::

   eco: round 1, u_loops.delay[24]$_DFFE_PP0P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2: u_datapath.u_delay.g_bank[0].u_sram.u_macro/A_ADDR[7] +0.2299 -> +0.4245 ns, worst +0.4245 ns
   eco: round 1, _18840_ from sg13g2_nor2_1 to sg13g2_nor2_2: u_datapath.u_delay.g_bank[0].u_sram.u_macro/A_ADDR[7] +0.2821 -> +0.6970 ns, worst +0.5130 ns

The first line is the top's at 120 lags, the second the derivative top's.
