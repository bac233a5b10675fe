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
``test_mode`` has no arcs in them, since the layout flow's constraints hold it low. These
views came from the layouts before the fill; the views of the filled release follow.

Views of release 1.0
--------------------

The ``make signoff`` of release 1.0 (commit 72b1829, layouts 14 and 16, both filled) built the
views again from a fresh clone. Its manifest, less the header line that names the commit::

       97779730  a3154d1323ac6e5f8d45014c21a0fe17a1c961f9bce563693932f3e500a9182c  bislig_dtl.gds
         138595  71abec9d1d1c406088c77d9d3272301184375df5eced8a06402fd6f2985f5b47  bislig_dtl.lef
        7702414  e3d3cee43213c25b71d715cee49e4e355e078f27fa9d2386d26e0f87707642c7  bislig_dtl.pg.v
        5300839  00065e0352fbecd68f722c042df3de6554433d8cd3bec336445d53dfd2071e1b  bislig_dtl.v
         750498  dd69f2f82887bbbd4b57bbaf4258c2e3c7a7e09eafeefba7c574b1c4142c2064  bislig_dtl_fast.lib
       33523240  c16ff913fe8e3d4c1e2c9c4f64763cb27b5bd795a14e61485d1acf6a77f5a4bf  bislig_dtl_fast.spef
         102443  9283cf882b396b5457511eb71ea312616fd96c275d389a5202e0bb11b9ccd1b3  bislig_dtl_func.sdc
         102586  b17c1808a171ff912f3ec430289e4e28a5ed2de6154f9aacfe4868ca084adb9e  bislig_dtl_shift.sdc
         732742  b8217fea4edc433743cd27ab467d86e4f840604c31cedab0a3dce05b81b6a9c3  bislig_dtl_slow.lib
       33523240  c16ff913fe8e3d4c1e2c9c4f64763cb27b5bd795a14e61485d1acf6a77f5a4bf  bislig_dtl_slow.spef
         741484  ebe5ce94dccc16073f77165765390dae80c3256aed8c277cc5f2aa6dde4e2977  bislig_dtl_typ.lib
       33523240  c16ff913fe8e3d4c1e2c9c4f64763cb27b5bd795a14e61485d1acf6a77f5a4bf  bislig_dtl_typ.spef
          35189  8e25ab6dd38ba2d209c54be80df33e6105ba6e1181cac19afcb3b83fd20a2c23  dtl_corr.lef
        6514153  baa1c5441c67f41b010538bd1c1c9fc5fb58f63c6bc21bbc7c3276ed48dce9ae  dtl_corr.pg.v
        4676523  75973e1f750959950a331a849a53c07178bca2b6fed6c810a5c3df1af52a31cc  dtl_corr.v
         213142  6a806a4b64a4b518ad3c02f006ff977ebd1df62f56e774c10a748c5f020935e4  dtl_corr_fast.lib
       21943334  9c973595f2ea3b706129f31af7362b747b5a0c962491c19e007c9653f85fbfd4  dtl_corr_fast.spef
         211138  12f5d587f130ab65ad4764da5b6bb0751a768649fc1ebc9c64378f898d8526ce  dtl_corr_slow.lib
       21943334  9c973595f2ea3b706129f31af7362b747b5a0c962491c19e007c9653f85fbfd4  dtl_corr_slow.spef
         211646  40aa81bd8c0bf54ca08c15432e62055f58845f92d42b889b3d5b081436079d5b  dtl_corr_typ.lib
       21943334  9c973595f2ea3b706129f31af7362b747b5a0c962491c19e007c9653f85fbfd4  dtl_corr_typ.spef

The manifest marks the commit "with uncommitted changes" because ``--record`` had rewritten
``runs/signoff.csv`` in that clone. The constraints read back to the same worst slack as
written: +0.4084 ns setup and +0.1020 ns hold in ``func``, +0.8457 ns and +0.1020 ns in
``shift``. The SPEF files of a level are equal at all corners, as above. The port timing of the
filled views differs from the flat block's by the amounts below, view less block, in ps:

=======================================  ======================  ===================  ==================
ports                                    timing                  slow, ps (port)      fast, ps (port)
=======================================  ======================  ===================  ==================
``w_*``                                  setup                   0.0 (w_ref_q[9])     0.0 (w_fb_q[5])
``w_*``                                  hold                    0.0 (w_ref_i[4])     0.0 (w_fb_q[7])
``e_*``                                  clock to output, late   +6.4 (e_ref_i[10])   +1.4 (e_ref_i[2])
``e_*``                                  clock to output, early  -1.9 (e_fb_q[8])     -1.0 (e_fb_q[8])
APB inputs                               setup                   +3.7 (paddr[6])      +2.6 (paddr[2])
APB inputs                               hold                    0.0 (paddr[7])       0.0 (pwdata[22])
APB outputs                              clock to output, late   +0.6 (prdata[22])    +0.4 (prdata[2])
APB outputs                              clock to output, early  0.0 (pready)         0.0 (prdata[7])
``scan_en``, ``test_mode``, ``scan_in``  setup                   -218.8 (scan_en)     -95.4 (scan_en)
``scan_en``, ``test_mode``, ``scan_in``  hold                    0.0 (scan_in[10])    0.0 (scan_in[6])
``scan_out``                             clock to output, late   +8.7 (scan_out[17])  +0.8 (scan_out[7])
``scan_out``                             clock to output, early  -3.0 (scan_out[1])   -1.3 (scan_out[1])
``rst_n``, ``presetn``                   setup                   -219.0 (rst_n)       -102.3 (rst_n)
=======================================  ======================  ===================  ==================

The reset and scan enable rows keep the cause given above.
