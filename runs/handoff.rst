Hand-off views
==============

Sources: 4d8aee5, with a clean working tree.

``make handoff`` was run once from an empty ``build/handoff`` on the layouts of record, run 5 of
the partition and run 13 of the top (``final.gds`` sha256 e7a0e7f6 and 0ab45343, ``final.def``
ea2b734b and 458b7846). It read the final databases ``6_final.odb`` of both levels (0bc03ab3 for
the partition, f786f0f2 for the top) and built every view, each session on 4 threads
(``PNR_THREADS=4``) and one session at a time. It took 59 s of wall time, 150 s of CPU time and
at most 1.1 GB of memory, and exited 0. No layout stage ran.

Views
-----

The checksum column gives the first 16 hex digits of each file's SHA-256, as
``build/handoff/MANIFEST`` lists them in full under commit 4d8aee5.

========================  ==========  ================
file                      bytes       sha256
========================  ==========  ================
``bislig_dtl.gds``        73,787,976  0ab4534343a2e538
``bislig_dtl.lef``        137,674     7b177d83eff000a1
``bislig_dtl.v``          10,180,418  f7344dfe6db12c84
``bislig_dtl.pg.v``       15,930,299  1569657b74fc5ac8
``bislig_dtl_slow.lib``   739,485     0e515ca4cb2bf067
``bislig_dtl_typ.lib``    745,464     8efc4e80486e120c
``bislig_dtl_fast.lib``   757,466     d323b0aeddbd3240
``bislig_dtl_slow.spef``  33,520,200  0daa0e1db10fdf21
``bislig_dtl_typ.spef``   33,520,200  0daa0e1db10fdf21
``bislig_dtl_fast.spef``  33,520,200  0daa0e1db10fdf21
``bislig_dtl_func.sdc``   104,763     ab2fba22b04c5577
``bislig_dtl_shift.sdc``  104,906     884c96326feaebd5
``dtl_corr.lef``          35,189      8e25ab6dd38ba2d2
``dtl_corr.v``            8,163,747   0b44d713f1510dde
``dtl_corr.pg.v``         12,444,793  5910ba7af540264a
``dtl_corr_slow.lib``     208,133     4653d681ca27631c
``dtl_corr_typ.lib``      207,083     1a6d79b5e3a56851
``dtl_corr_fast.lib``     208,052     ad9b010e29201c9d
``dtl_corr_slow.spef``    22,055,167  3c6bd0b6df88ef56
``dtl_corr_typ.spef``     22,055,167  3c6bd0b6df88ef56
``dtl_corr_fast.spef``    22,055,167  3c6bd0b6df88ef56
========================  ==========  ================

The three SPEF files of a level are the same file, because the platform's extraction rules hold
one process corner. The GDS is the top's ``final.gds`` unchanged. Two earlier calls on the same
layouts gave the same checksums for every file but the abstract, whose supply holes were then
widened to reach the block's edges.

The GDS check and the abstract reported::

   handoff: .../build/bislig_dtl/final.gds: one top cell bislig_dtl of 3924.00 x 1595.16 um,
   4 copies of dtl_corr, 352 cells
   handoff: wrote build/handoff/bislig_dtl.lef with 236 pins (VDD, VSS among them),
   obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, Via1, Via2,
   Via3, Via4, TopVia1, TopVia2 in 405 pieces

The abstract was read back by the router as one block of 3,924.00 x 1,595.16 um with 236 pins
and 405 obstructions, and ``VDD`` and ``VSS`` with 26 TopMetal2 shapes each.

Constraints read back
---------------------

Each mode's SDC was written on the routed top and read back in a fresh session. Both gave the
same worst slack to 0.1 ps:

=========  ===============  ===============  ===============  ===============
mode       setup, written   setup, read      hold, written    hold, read
=========  ===============  ===============  ===============  ===============
``func``   +0.4424 ns       +0.4424 ns       +0.0952 ns       +0.0952 ns
``shift``  +1.1195 ns       +1.1195 ns       +0.0952 ns       +0.0952 ns
=========  ===============  ===============  ===============  ===============

In both files the ``pclk`` budgets (180 delays) refer to ``u_apb.write_data[10]$_DFFE_PP_/CLK``
and the ``clk`` budgets (280 delays) to ``u_regs.coef_write_data[15]$_DFFE_PP0P_/CLK``. Sign-off
S11 gave +0.422013 ns and +0.086808 ns on the same layout with its own extraction.

To see the check fail, the line ``set_clock_uncertainty -setup 0.220000 clk`` was removed from
the written ``bislig_dtl_func.sdc`` and ``make handoff`` was called again. It exited 2::

   handoff: written:   mode func setup 0.4424 hold 0.0952
   handoff: read back: mode func setup 0.6624 hold 0.0952
   handoff: FAIL: build/handoff/bislig_dtl_func.sdc does not time the top as the project's
   constraints do

The file was moved to ``build/handoff/work/bislig_dtl_func.rejected.sdc``, and the next call
wrote it again with its old checksum and passed. In the same way, an emptied ``dtl_corr.lef``
stopped the manifest (``FAIL: missing or empty: build/handoff/dtl_corr.lef``), and a missing
extraction rules file (``HANDOFF_RULES`` on the make line) failed the partition's session and
removed its netlist.

Timing views against the block
------------------------------

Each figure is the largest difference in its group, the view's time less the flat block's, at
ideal input slew and the 10 fF output load of the constraints. 896 port timings were compared.

=======================================  ======================  ===================  ===================
ports                                    timing                  slow, ps (port)      fast, ps (port)
=======================================  ======================  ===================  ===================
``w_*``                                  setup                   0.0 (w_fb_i[3])      0.0 (w_fb_i[11])
``w_*``                                  hold                    0.0 (w_fb_i[3])      0.0 (w_fb_q[10])
``e_*``                                  clock to output, late   +7.3 (e_ref_q[1])    +1.4 (e_ref_i[9])
``e_*``                                  clock to output, early  -3.0 (e_fb_q[10])    -1.5 (e_fb_q[10])
APB inputs                               setup                   +2.0 (paddr[6])      +2.5 (paddr[6])
APB inputs                               hold                    0.0 (pwdata[10])     0.0 (paddr[5])
APB outputs                              clock to output, late   +0.6 (prdata[13])    +0.5 (prdata[2])
APB outputs                              clock to output, early  0.0 (prdata[29])     0.0 (prdata[12])
``scan_en``, ``test_mode``, ``scan_in``  setup                   -232.5 (scan_en)     -43.0 (scan_en)
``scan_en``, ``test_mode``, ``scan_in``  hold                    0.0 (scan_in[4])     0.0 (scan_in[10])
``scan_out``                             clock to output, late   +7.5 (scan_out[17])  +0.7 (scan_out[15])
``scan_out``                             clock to output, early  -2.9 (scan_out[2])   -1.4 (scan_out[1])
``rst_n``, ``presetn``                   setup                   -234.1 (presetn)     -107.7 (presetn)
=======================================  ======================  ===================  ===================

A first version timed the view with ideal clocks and found every ``clk`` port about 3 ns off, the
clock's insertion at the slow corner. The view gives the insertion as clock tree path arcs, which
count only on a propagated clock, so both sessions now propagate the clocks. The remaining large
rows come from ``scan_en`` into the ``pclk`` registers and from the resets. Their worst paths are
bounded by ``set_max_delay -ignore_clock_latency``, which the block times without the clock's
insertion and the view with it. For ``scan_en`` at the slow corner::

   block:  u_apb.prdata[31]$_DFFE_PP0P_   arrival 3.6678   required 7.1697   slack 3.5018
   view:   u_view (clocked by pclk)        arrival 3.0000   required 6.7343   slack 3.7343

Not done
--------

The abstract was not used in a chip-level layout, and the ``.pg.v`` netlists were not run
through LVS. The views were not read by sign-off. The timing views were compared at the slow
and fast corners only, at one input slew and one load, and only at the worst path of each port.
``test_mode`` has no arcs in them, since the layout flow's constraints hold it low. The layouts
have no metal or Activ fill yet, so every view must be built again once it is added, which
``make signoff`` does.
