Top capacitance
===============

Sources: df2d4cb with uncommitted changes. The working tree also held a narrower outline of the
top from another change, with channels of 39.84 um in place of 40.32 um, and every run here
was made on it.

Cause
-----

On the narrower outline the partial sign-off of the routed top failed on the capacitance
limit of one memory output::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_datapath.u_delay.g_bank[1].u_sram.u_macro/A_DOUT[18] 72.34 fF (at most 64)

The output drives a buffer that the repair of the design had put in, but setup repair later
moved that buffer 130 um towards its load, and the wire grew with it. The flow's estimate of
such a net came out 17% under the extraction, and sign-off reads the slow corner with 1.12
times the extracted capacitance, so the flow saw no violation.

A capacitance margin of 20% mended that output. In the same run setup repair took out the
buffer of the input ``w_fb_valid``, and sign-off asks for a buffer at every port that
switches::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: w_fb_valid

Fix
---

``flow/bislig_dtl/place.mk`` sets ``CAP_MARGIN = 30`` for every repair of the design, and
``flow/bislig_dtl/cts.mk`` sets ``KEEP_PORT_BUFFERS = 1``, which makes
``flow/scripts/cts_repair.tcl`` mark the 222 buffers on the port nets as not to be touched
before it repairs. With a margin of 20% one more output, ``A_DOUT[24]`` of the same memory,
still came out at 66.98 fF. The partition is left as it was, since its whole sign-off run
passed with neither setting.

Results
-------

==========================================  =========  =========  =========  ==========
partial sign-off of the routed top          no margin  20%        20%, kept  30%, kept
                                                                  buffers    buffers
==========================================  =========  =========  =========  ==========
capacitance, pins over their limit          1          0          1          0
ports without a buffer                      0          1          0          0
setup slack, all modes (ns)                 +0.31362   +0.21799   +0.34379   +0.42201
hold slack (ns)                             +0.05601   +0.085229  +0.089413  +0.086808
global route overflow                       0          0          0          0
router violations                           0          0          0          0
==========================================  =========  =========  =========  ==========

The last layout passes the checks slack, electrical and clocks on all their items.
