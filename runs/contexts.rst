Pin assignment in the placed contexts
=====================================

Sources: 15bb842, on the refilled layouts (the top's ``final.def`` 327fe663, the partition's
abstract ``dtl_corr.lef`` 8e25ab6d).

One pin assignment and one abstract of ``dtl_corr`` serve all four instances. ``make
check-contexts`` (``scripts/check_contexts.py``) proves on the routed top that this holds. It
reads the top's ``final.def`` and the partition's abstract, and traces every pin of every
instance through the top's buffers and inverters to the register, port, tie cell or
partition pin at the far end. Antenna diodes are left out. It then compares the four
instances pin by pin.

The only differences allowed are the ones below. The script lists them with these reasons and
fails on any other difference, on an open pin, and on an instance that is not ``dtl_corr`` in
the same orientation at the same height as the others.

=================================  ===========================================================
pins                               allowed difference
=================================  ===========================================================
``bc_*``, ``rd_en``, ``rd_addr``   driven by the instance's own transport registers
                                   (``g_link[i]``), bit for bit
``rd_data``, ``rd_valid``          loaded by the instance's own transport registers, bit for bit
``scan_in[b]``, ``scan_out[b]``    top port ``scan_in[4i + b]`` or ``scan_out[4i + b]``
``lag_in``, ``lag_out``            ``lag_out`` of the west neighbour, ``lag_in`` of the east one
``lag_in`` of ``u_corr0``          a register of the interpolator
``lag_out`` of ``u_corr3``         unloaded
``sweep_rev``                      a tie cell, low or high as the RTL ties the instance
=================================  ===========================================================

The run
-------

It took 4 s and passed::

   contexts: 4 instances: u_corr0 at (19.68, 26.46) R0, u_corr1 at (1000.80, 26.46) R0, u_corr2 at (1981.92, 26.46) R0, u_corr3 at (2963.04, 26.46) R0
   contexts: 268 of 268 pins are on a net of the top, 3 of them unloaded
   contexts: the same in every instance:
     clk         port clk
     rst_n       _19139_/X
     scan_en     port scan_en
     test_mode   port test_mode
   contexts: differences between the instances, with the far ends of one pin of each group
     pins                shown        u_corr0                                   u_corr1                              u_corr2                              u_corr3                              verdict
     bc_* (6)            bc_bank      g_link[0].u_link.bc_bank/Q                g_link[1].u_link.bc_bank/Q           g_link[2].u_link.bc_bank/Q           g_link[3].u_link.bc_bank/Q           allowed: each instance has its own transport registers above it
     lag_in (3)          lag_in[0]    u_datapath.u_interpolator.chain_out[0]/Q  u_corr0.lag_out[0]                   u_corr1.lag_out[0]                   u_corr2.lag_out[0]                   allowed: the chain input comes from the interpolator; the lag chain enters from the west neighbour
     lag_out (3)         lag_out[0]   u_corr1.lag_in[0]                         u_corr2.lag_in[0]                    u_corr3.lag_in[0]                    unloaded                             allowed: the lag chain leaves to the east neighbour; end of the chain
     rd_en, rd_addr (9)  rd_addr[0]   g_link[0].u_link.rd_addr[0]/Q             g_link[1].u_link.rd_addr[0]/Q        g_link[2].u_link.rd_addr[0]/Q        g_link[3].u_link.rd_addr[0]/Q        allowed: each instance has its own transport registers above it
     rd_data (32)        rd_data[0]   g_link[0].u_link.rd_data_north[0]/D       g_link[1].u_link.rd_data_north[0]/D  g_link[2].u_link.rd_data_north[0]/D  g_link[3].u_link.rd_data_north[0]/D  allowed: each instance returns its words to its own transport registers
     rd_valid            rd_valid     g_link[0].u_link.rd_valid_north/D         g_link[1].u_link.rd_valid_north/D    g_link[2].u_link.rd_valid_north/D    g_link[3].u_link.rd_valid_north/D    allowed: each instance returns its words to its own transport registers
     scan_in (4)         scan_in[0]   port scan_in[0]                           port scan_in[4]                      port scan_in[8]                      port scan_in[12]                     allowed: each instance carries its own four chains
     scan_out (4)        scan_out[0]  port scan_out[0]                          port scan_out[4]                     port scan_out[8]                     port scan_out[12]                    allowed: each instance carries its own four chains
     sweep_rev           sweep_rev    tie low                                   tie high                             tie low                              tie high                             allowed: strap, the sweep direction of each instance
   contexts: PASS, 67 pins alike in 4 contexts apart from the allowed differences

The reset pin of every instance is driven by the same cell, ``_19139_``, the bypass
multiplexer of ``u_main_reset`` that synthesis named. ``clk`` reaches the port through the
clock tree's inverters, with the same parity in all four. The supply pins ``VDD`` and ``VSS``
of all four are on the top's special nets.

Bad inputs
----------

Three copies of the DEF in ``/tmp`` were each altered in one place, and each made the check
fail with exit 1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - ``rd_addr[3]`` and ``rd_addr[4]`` of ``u_corr2`` swapped between their nets
     - ``u_corr2.rd_addr[3] reaches g_link[2].u_link.rd_addr[4]$_DFF_PP0_/Q`` and the same
       for bit 4, 2 findings
   * - ``sweep_rev`` of ``u_corr0`` and ``u_corr1`` swapped between their tie cells
     - ``u_corr0.sweep_rev reaches tie high, the RTL gives tie low`` and the converse for
       ``u_corr1``, 2 findings
   * - ``scan_en`` of ``u_corr1`` taken off its net
     - ``u_corr1.scan_en is unconnected``, 1 finding

For the first, the table showed the group at the failing bit::

     rd_en, rd_addr (9)  rd_addr[3]   g_link[0].u_link.rd_addr[3]/Q             g_link[1].u_link.rd_addr[3]/Q        g_link[2].u_link.rd_addr[4]/Q        g_link[3].u_link.rd_addr[3]/Q        NOT ALLOWED
   contexts: FAIL: u_corr2.rd_addr[3] reaches g_link[2].u_link.rd_addr[4]$_DFF_PP0_/Q
   contexts: FAIL: u_corr2.rd_addr[4] reaches g_link[2].u_link.rd_addr[3]$_DFF_PP0_/Q
   contexts: FAILED, 2 findings outside the allowed differences

Not checked
-----------

The check compares connections. It does not time them, which sign-off and flat timing do, and
it does not look at the pin shapes, which the partition's abstract and the router's checks
cover. A function inside a top register is not checked either. A swapped pair of transport
registers would pass if their names were swapped too, and only the equivalence proof of the
routed top (``make equiv-routed``) catches that.
