Mutants of the testbench
========================

``signoff run signoff/northing_ecc.toml --only lock,design,bench,mutants``
drew 30 mutants over all modules and 20 in control logic. The first run (commit
``96fa15d``, RANKS 5) passed both bars with six survivors, each since answered
by a test or by the reason below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - survivor
     - answer
   * - ``sync_cell.sv``: the first stage of the ref reset synchronizer loses
       its asynchronous clear
     - ``+test=resets``: the first scrub read after a ref reset must come at
       the fifth or sixth ref_clk edge; the mutant gives the fourth
   * - ``scrub_slots.sv``: ``!older`` inverted in the return match
     - ``+test=scrub``: a one-line scrub range with late returns keeps two
       reads of one line outstanding; the mutant hangs with no write-back
   * - ``log_device_counters.sv``: a clear of any counter also clears
       subchannel 0, rank 0, device 6
     - ``+test=log``: that counter is set to 2 and another is cleared
   * - ``log_saturating_counter.sv``: no saturation on subchannel 1, rank 2,
       device 4
     - ``+test=log``: a stream of 65,540 corrected lines saturates that
       counter too (83 us of simulated time); saturating every counter would
       take about 40 s and is not done
   * - ``northing_clocking.sv``: ``read_reset_request_q`` stuck at 0
     - survives. ``clk_read`` clocks only the R2 to R4 data stages, none of
       which has a reset; every consumer qualifies them with valid bits on the
       always-on clock, so no port or register can tell the difference
   * - ``northing_regs.sv``: ``access_active`` stuck at 0 in the start term
     - survives. It matters only if a new request arrives while an access is
       active. The ring node accepts only with nothing pending, and a ring
       reset holds the core's receiver for at least about 120 ns, longer than
       the longest access (about 60 ns at the slowest legal core_clk)

The rerun after these tests (RANKS 7, so the draw moved) gave 30 of 30 and 18
of 20, the two survivors being the last two rows. The twelve runs take 2.1 s of
simulation together.
