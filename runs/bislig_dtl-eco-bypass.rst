Reset bypass ECO at the top
===========================

Sources: the ECO stage of commit 8a2cd46 (``flow/scripts/eco_bypass.tcl``,
``flow/bislig_dtl/eco.mk``), rebuilt unchanged at 2db232b. The partition's layout is run 14
(``final.gds`` a13eaf63943e) before and after.

Cause
-----

Timed flat with the hand-off's per-corner parasitics (record *Parasitics at each corner*),
release 1.0's top misses one bound in ``shift`` at the slow corner. The reset from ``rst_n``
through the test-mode bypass into ``u_corr0`` overruns the period less the partition's clock
insertion::

   every path, setup -0.1469: rst_n -> u_corr0/u_readout.rd_data[27]$_DFFE_PN0P_/RESET_B
   TNS (ns)                                      -2.2225       0.0000
   failing endpoints                                  40            0
   flat timing: FAIL: setup fails by 0.1469 ns

Sign-off's parasitics gave this path +0.2618 ns (S22). The hand-off files carry the fill and
12% more capacitance at the slow corner, which together cost the path 0.409 ns. The bypass
multiplexer stands beside the reset synchronizer at (2829, 1421) um, 0.9 mm east and 1.4 mm north
of the ``rst_n`` pin at (1950, 0), and the pin reaches it through a chain of 15 buffers, each
driving the next alone, about 120 um apart. Timing repair built the chain against slew, and at
that spacing each stage's own delay outweighs the wire's.

Fix
---

A scripted ECO stage (``make`` stage ``eco``, ``5_route.odb`` to ``5_4_eco.odb``) follows the
single-load chain from the port, removes every second of its 13 inner buffers, routes the
joined nets again and fills the gaps. The port keeps its first buffer and the chain's last
buffer keeps its fanout. From ``build/bislig_dtl/flow_eco.log``::

   eco: rst_n runs through a chain of 15 buffers
   eco: removing 7 buffers: load_slew5860, load_slew4998, rebuffer1227, load_slew5030, load_slew5888, load_slew5881, load_slew5864
   [INFO RSZ-0026] Removed 7 buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

The stage stops on any routing or antenna violation or an unrouted net. The routed netlist of the
stage is proved equivalent to the RTL by ``equiv-route``, which reads ``eco.equiv.v`` at the top.
The top's ``final.gds`` changes from a3154d1323ac to 2611002ec68f.

Result
------

Flat timing with the hand-off's slow and fast parasitics of each layout, both levels from the
same files (the partition's are equal in both, and so is its netlist):

==============  ==========================  ==========================
mode, corner    release 1.0, setup / hold   after the ECO, setup / hold
==============  ==========================  ==========================
func, slow      +0.2617 / +0.2822           +0.2617 / +0.2822
func, fast      +2.9497 / +0.0847           +2.9496 / +0.0847
shift, slow     -0.1469 / +0.2822           +0.5235 / +0.2822
shift, fast     +4.3713 / +0.0847           +4.6681 / +0.0847
==============  ==========================  ==========================

The worst path in ``shift`` at the slow corner is still ``rst_n`` into
``u_corr0/u_readout.rd_data[27]``, now with +0.5235 ns. The column of release 1.0 comes from
``make flat-timing`` on the release's layouts of ``make arcs-release-1.0``, extracted with
``flow/scripts/handoff_extract.tcl`` and the hand-off's scaled rules; the other from the hand-off
of 2db232b. Sign-off of the new top is in the run table (``runs/README.rst``).

Not checked
-----------

The ECO leaves the chain's drive strengths as the repair chose them and does not resize. Only
this one chain was thinned; the ``presetn`` and ``scan_en`` trees were not looked at, since they
keep over 3 ns of slack.
