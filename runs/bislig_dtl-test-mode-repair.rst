Top reset bypass
================

Sources: 3685ffd with uncommitted changes.

Cause
-----

The first partial sign-off of the routed top (``--only slack,electrical,clocks``) failed in
shift mode and at two ports:

::

   fail recovery/shift/slow_1p08V_125C: -1.0637 ns (at least 0), rst_n to
        u_datapath.u_delay.capture[1][26]$_DFF_PP0_/RESET_B; 282 of 2315 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.33453 ns (at least 0), rst_n to u_corr2/rst_n
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[16], scan_in[17]

The layout constraints hold ``test_mode`` low, so the flow never timed the reset bypass that
scan uses. Sign-off bounds that path to 7.52 ns from the pin in shift mode. The reset net of
2,300 registers had been buffered for slew and fanout alone, and its worst branch ran through
15 buffers, most of them ``sg13g2_buf_1``, for about 5 ns. The scan inputs of the top's own
chains had no port buffer, because the stitching connected them after the flow's port
buffering had passed them by as unused.

Fix
---

``flow/scripts/cts_repair.tcl`` repairs setup a second time with ``test_mode`` held high,
where a level sets ``REPAIR_TEST_MODE = 1`` (the top does), and then repairs hold again with
the flow's own case. ``flow/scripts/scan_stitch.tcl`` now puts a buffer at every scan input,
as it already did at every scan output.

From ``flow_cts.log``, the second setup repair::

   Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol
      0 |       0 |       0 |        0 | ... |   -1.576 |     -131.0 |    341
  final |       0 |    1385 |        0 | ... |    0.011 |        0.0 |      0

Results
-------

=========================================  =================  ==================
partial sign-off of the routed top         first              with the fix
=========================================  =================  ==================
setup slack, all modes (ns)                -1.0637            +0.43217
hold slack (ns)                            +0.064324          +0.086543
shift mode, endpoints that miss            283                0
ports without a buffer                     2                  0
checks with failing items                  slack, electrical  none
=========================================  =================  ==================

The repair resized 1,385 cells and rebuilt 93 small cones of logic, and the functional slack
after routing rose from +0.21 to +0.48 ns.

The final global route of this layout ends with two gcell edges of Metal3 one track over the
derated capacity, both with free tracks, in the strip under the delay memory and the
coefficient memory. Two tries moved the edge but did not clear it: a Metal3 reserve of 0.45 in
place of 0.5 (one edge of Metal5 left), and a pin-side SRAM halo of 15 um in place of 5 (one
edge of Metal3 left). Both were taken back. Detailed routing ends with no violation on every
one of these layouts.
