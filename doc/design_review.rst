Design review
=============

The plan was reviewed before any design work by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
that the specification now holds and the testbench run or flow run that covers
it. Runs named ``test=NAME`` are runs of the top-level testbench. Findings S1
to S4 come from a second reading of the plan and were checked against the
specification as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At ``D`` = 511 a read one edge later than the write addresses the entry
       that the write port fills on the same edge. The macro does not
       arbitrate, and the kit's model returns the old word, so simulation
       passes.
     - serious
     - Read ``D`` edges after the write. ``D`` = 0 comes from a bypass register.
       Entries alternate between the two SRAMs by address parity.
     - ``test=latency`` at ``D`` = 511 and 0, with an SRAM model that returns X
       for a read and write of one address on one edge
   * - R2
     - Counting clocked steps from the west port gave 10 + ``D`` cycles.
     - serious
     - Read ``D`` edges after the write, which gives 9 + ``D``.
     - ``test=latency``, figures ``ref_latency_cycles`` and
       ``fb_latency_cycles`` at ``D`` = 0, 1, 511 and random values
   * - R3
     - With ``mu`` left at 0 after reset, the coefficient register keeps its
       reset value and no peak is found. A rewrite of the current phase's word
       is also lost.
     - serious
     - Load the register when ``EN`` is set, on every phase change, after a
       write of ``DELAY`` and after a write of the current phase's word.
     - ``test=coefficients``
   * - R4
     - An update from 10 + 250/256 to 11 + 5/256 switched the phase two samples
       before the first sample read with the new ``D``.
     - serious
     - The first products with the new phase belong to the window loaded from
       the first read with the new ``D``.
     - ``test=crossing``, cycle-exact comparison at crossings in both
       directions
   * - R5
     - A chain that holds on invalid pairs moves the peak when one feedback
       cycle in eight is idle.
     - serious
     - The chain shifts every cycle with a valid bit, and invalid pairs add 0.
     - ``test=gaps``
   * - R6
     - After reset, entries not yet written leave as X or as old valid
       samples.
     - serious
     - A write counter since reset forces the valid bits of unwritten entries
       to 0.
     - ``test=reset_main``, four-state simulation after reset
   * - R7
     - After a large software step of ``D`` at ``M`` = 1 the chain still holds
       samples of the old delay, and the loop steps again.
     - serious
     - Banks whose windows began less than 4 x ``LAGS`` + 16 cycles after a
       software write or a loop enable are ignored, and such a change after
       a swap's launch cancels that swap's update.
     - ``test=handover`` at ``M`` = 1 and 2, and ``test=loop_window`` with a
       ``DELAY`` write and a loop enable 5 and 6 edges after a swap's launch
   * - R8
     - A delay drifting below 1 stops the loop at ``D`` = 0, and at 96 lags
       ``D`` = 384 asks for a fifth instance.
     - minor
     - The delay loop clamps ``D`` to 1 and 4 x ``LAGS`` - 2. The gain loop runs
       whenever the prompt lag exists.
     - ``test=ends``
   * - R9
     - At ``M`` = 1 the lags on either side of an instance boundary were swept a
       pass apart.
     - minor
     - ``u_corr1`` and ``u_corr3`` sweep in reverse word order.
     - ``test=tracking`` with the prompt at 127, 128, 255 and 256
   * - R10
     - With TopMetal1 only over the SRAMs, the lag array had no path to the
       supply pins.
     - serious
     - TopMetal1 straps over the whole partition with via stacks to every
       rail, and Metal5 straps over the SRAMs.
     - partition grid check at placement, sign-off grid and drop checks
   * - R11
     - 48% of 900 x 1,170 um leaves too little area for the lag array's scan
       flops.
     - serious
     - The outlines follow from the synthesized area at 48% utilization.
     - floorplan script and the floorplan check in CI
   * - R12
     - The platform's core margin and macro halo left no rows in the channels.
     - minor
     - Core margin at most 15 um, SRAM halo about 5 um on the pin side,
       partition keep-out at most 5 um.
     - floorplan check in CI
   * - R13
     - Without a registered sum, port A is still busy at ``t0`` - 2.
     - minor
     - The read-add-write pipeline registers the sum (read at ``r``, write at
       ``r`` + 3).
     - ``test=tracking``, figure ``loop_update_cycles``
   * - S1
     - After a loop update that changes integer ``D`` at ``M`` = 1, the next
       bank's windows hold samples of the old setting, so the prompt moves by
       one lag while the data has not. The loop sees a false error of one
       sample.
     - serious
     - A loop update that changes ``D`` is a change with a settle time of 32
       cycles, so the next bank (two banks at ``M`` = 1) is skipped.
     - ``test=handover``, ``LOOPSTAT``
   * - S2
     - A downward step from 100 + 2/256 to 99 + 254/256 skips one entry, and
       the output repeats a sample while the next is lost, both marked valid.
     - serious
     - The delay memory reads the skipped entry from the other SRAM on the same
       edge, and the window takes both. An upward step drops the duplicate.
     - ``test=crossing``
   * - S3
     - The output valid bit was undefined when the window holds an invalid
       sample.
     - serious
     - The output is valid only if every tap with a nonzero coefficient is
       valid.
     - ``test=gaps`` at a phase other than 0
   * - S4
     - ``presetn`` alone during a write cleared the request, address and data
       while the main side's second synchronizer flop still showed the
       request.
     - serious
     - Address, data and direction are held in registers without reset. After
       ``presetn`` no transfer starts until the synchronized acknowledge is
       low.
     - ``test=reset_apb``
