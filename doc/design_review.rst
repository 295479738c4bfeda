==========================
Northing-ECC design review
==========================

The plan was reviewed by working concrete cases through it and recomputing its
budgets. Rows O, L and B come from the first review (ordinary operation,
limits and mode changes, budgets), rows F from a second review of the
revised plan, and rows R from the review of the release 1.2 log region
(specification, Floorplan, Log region), made on its first placements. A serious fault breaks the function or misses a target, and a
minor one costs margin or diagnosis. Every fix is in the Northing-ECC
specification or the Northing-ECC interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A poisoned all-zero line with its signature on devices 8 and 9 reads,
       after device 8 fails, as one error on device 9 in every codeword. It is
       classed corrected with poison 0, and the scrubber rewrites it clean.
     - serious
     - The signature uses a different device pair in each codeword, poison is
       tested before correction and tolerates one failed device, and the
       values come from an exhaustive search in the reference model.
     - fault proof of the reference model (``model/test_signature.py``),
       ``+test=errors``
   * - O2
     - A scrub read of line L returns and waits in its slot. A host write to L
       then reaches the arbiter first, and the stale write-back follows it to
       DRAM.
     - serious
     - The scrubber owns L from the read transfer until the write-back is
       loaded into W1. A host write to L in that window, or in the write path
       at the read transfer, cancels the write-back.
     - ``+test=scrub_race``, Murphi model ``scrub_order``
   * - O3
     - With registered readies the loop from the ready decision to the pop
       holds five lines against four FIFO entries, so ``m2s_wr_ready`` drops
       one cycle in five. A write-back forced in at its wait bound has no room
       for the host line already admitted.
     - serious
     - Six FIFO entries. The grant is decided a cycle ahead and clears
       ``m2s_wr_ready`` for the load cycle.
     - ``+test=workload`` (full-rate host phase with scrubbing on),
       ``+test=wait_bound``, Murphi model ``scrub_order``
   * - O4
     - A registered ``s2m_rsp_ready`` tells the output stage of a pop a cycle
       late, so after a short host stall the buffer drains at two lines in
       three and reads are held to about 43 GB/s.
     - serious
     - The port's ready advances the output stage and the SRAM read pointer
       in the same cycle, a 520 ps path.
     - ``+test=drain``, Murphi model ``credit_loop``. Placed timing of run
       ``place-1`` missed by 48.77 ps on this path; with leaf gates on the
       output-stage entries ``place-3`` meets setup (placement record).
   * - O5
     - One failed device fills the 32 log entries with corrected lines in 32
       cycles, and every later uncorrectable address is dropped.
     - minor
     - A corrected line is logged only while the log holds fewer than 16
       entries and its device counter was zero.
     - ``+test=log``
   * - L1
     - A host write accepted in the cycle the scrub read is transferred, or
       after the read returns, escapes the earlier cancel rule.
     - serious
     - As O2.
     - ``+test=scrub_race``, Murphi model ``scrub_order``
   * - L2
     - With every request low during reset no regional gate opens, so gated
       registers keep their power-up values. A counter that starts at all ones
       stays saturated.
     - serious
     - A registered copy of ``core_reset`` is a request of every regional
       gate. The leaf-gated R1 and W1 hold only data, and their valid bits
       run on the always-on clock.
     - ``scripts/reset_x_check.py`` on the RTL and the synthesized
       netlist, ``+test=resets`` from a random initial state
   * - L3
     - A core reset alone breaks the credit loop. Reads hang if the
       controller holds no credits afterwards, the buffer overfills if it
       keeps some and gets 64 more, and R1 keeps capturing during the reset.
     - serious
     - The controller's credit count resets with ``core_rst_n``. The R1 leaf
       gate and ``dram_rd_credit`` are held off during reset.
     - ``+test=resets`` (buffer full, reads outstanding, stale returns
       during the reset, an access in the first allowed cycle), Murphi model
       ``credit_loop``
   * - L4
     - A ring reset returns the request toggle to 0, which the core sees as a
       new access. A ref reset changes every Gray bit at once, which the core
       can read as hundreds of ticks.
     - serious
     - Each domain's reset state is carried across. While either side is in
       reset the receiver reloads its history from the synchronizer output,
       and the ring node answers with error or busy replies.
     - ``+test=phases``, ``+test=ring`` (core reset during a pending
       access)
   * - L5
     - The write-back overrun of O3, seen from the ingress side.
     - serious
     - As O3.
     - ``+test=wait_bound``, Murphi model ``scrub_order``
   * - B1
     - 11,000 scan flops at 0.3645 um2, about 3,400 um2 of other cells and
       2,209 um2 of macros fill 61% of the planned 106 x 148 um core, not 54%.
     - serious
     - The core is sized from the scan-replaced area and the macros at 54%,
       about 113 x 158 um, and fixed from the first synthesis.
     - ``scripts/check_placement.py`` and the placement run record
       (``place-3``: core 118.530 x 166.050 um, 54.07% measured)
   * - B2
     - With the SRAMs between R4 and the output stage, about 1,060 wires cross
       a column of three macros on M6 alone, which has about 980 usable
       tracks.
     - serious
     - No wide bus crosses an SRAM. The SRAMs stand in the south-west corner
       with their pins on channels that open north, gaps between stacked
       macros and no M6 straps over them.
     - congestion figures of the placement run record (global-route
       overflow 0 in all three runs)
   * - B3
     - The clock split left 150 ps for regional trees that need about 250 ps
       to reach sinks 200 um from the root, so RVT clock cells miss 350 ps.
     - serious
     - 45 ps root, 40 ps gate and 250 ps regional, with SLVT clock cells and
       clock wires on M5 to M7.
     - ``scripts/trunk_report.py`` on the clock-tree and routed databases
       (run records "Clock trunk" and "Routing and first full sign-off run").
       On the routed ``eco-1`` one buffer SRAM reached 365.6 ps and
       core_clk skew 108.5 ps. With the channel buffers of the
       specification's Clock trunk and gating, the routed database of run
       ``route-7`` gives 262.6 to 326.9 ps and 64.3 ps of skew at SS in both
       modes, every region within 80 ps (run record "Closure, second
       round"). The final database of the release run ``release-3`` gives
       263.2 to 326.7 ps and 63.5 ps, every region within 45.2 ps (run
       record "Release run from a clean checkout").
   * - B4
     - ``RANKS`` moves the cell count by too little to reach 48,000 if the
       estimate is off. With two subchannels a rank is about 960 cells, 8%
       over the range.
     - minor
     - The first synthesis count is reported. If ``RANKS`` cannot bring it
       near 48,000, the planned size is corrected, never padded.
     - run record "Synthesis: cell count and RANKS" (about 1,600 to 2,300
       cells a rank; 49,032 cells at ``RANKS`` 7)
   * - B5
     - About 1,770 bits pass register to register between regions whose
       clocks split at the root. 40 ps of skew at FF would need about two
       hold buffers a bit.
     - minor
     - The regions are balanced to about 10 ps at FF on these boundaries, or
       the buffers are counted in the area.
     - run record "Clock trunk" (run ``cts-trunk-2``): group means within
       22 ps at SS after balancing, and 271 of the 3,182 hold buffers after
       the tree lie between registers; the other 2,911 are on 927 input
       ports, as the specification's Sizes and margins expect
   * - F1
     - A host write to L is accepted in the grant cycle of a write-back to L.
       The write-back wins the arbiter and ``m2s_wr_ready`` falls only in the
       next cycle, so the host line is encoded first and the stale write-back
       follows it.
     - serious
     - Ownership lasts until the write-back is loaded into W1. The host line
       in W1 in the load cycle aborts the load and cancels the slot.
     - ``+test=scrub_race`` (grant cycle at the wait bound), Murphi model
       ``scrub_order``
   * - F2
     - Reads issued before a core reset return after it, with old tags and no
       credit behind them.
     - serious
     - The interface requires the controller to discard every read issued
       before a core reset.
     - ``+test=resets`` (stale returns during a core reset), Murphi model
       ``credit_loop``
   * - F3
     - The asynchronous assertion of a reset drives the synchronous resets
       untimed, and a stale FIFO entry is sent to DRAM.
     - serious
     - Each synchronizer output is resampled by two flops without
       asynchronous reset, which drive every synchronous reset and clock
       enable request, so both edges are timed.
     - ``+test=resets``, ``+test=phases``. Setup and hold of the reset
       paths after the clock tree: the release sign-off run ``release-3``
       met setup and hold on every reset path at SS, TT and FF (run record
       "Release run from a clean checkout").
   * - F4
     - A host read overtakes an accepted write to the same line that has not
       yet left the engine.
     - serious
     - The interface orders a write only from its ``dram_wr_`` transfer, and
       the transaction layer withholds its completion and reads of the line
       until then.
     - the Interface specification's rule only (Integration
       requirements). It cannot be tested at the engine's ports.
   * - F5
     - With the insertion delay counted, the DRAM write outputs have about
       135 ps, and a six-entry read mux sits between flop and port.
     - serious
     - The egress FIFO's head register drives ``dram_wr_addr`` and
       ``dram_wr_data`` directly. Port budgets count from the mean clock
       arrival at the port registers, and the input hold buffers are counted
       in the area.
     - placed timing of ``place-3`` with ideal clocks meets setup on every
       port path, and the release sign-off run ``release-3`` met every port
       budget with the routed tree at SS, TT and FF (run record "Release run
       from a clean checkout").
   * - F6
     - The error counters merge the devices of the channel's two
       subchannels, so a failing device cannot be told from its neighbour.
     - minor
     - Counters are indexed by subchannel (address bit 0), rank and device,
       and ``RANKS`` is chosen again from the first synthesis.
     - ``+test=log``, run record "Synthesis: cell count and RANKS"
   * - R1
     - The legalizer places a group's cells by packing them against the
       region's nearest edge. In the second placement of the region, 6,426
       of its 13,988 cells moved more than 10 um (up to 60.2 um), the middle
       of the region was 3 to 25% full and its top and bottom rows 84 to 96%,
       legalized wire grew by 37% against 2% in release 1.0, and placed
       setup fell to -175.5 ps in the log.
     - serious
     - The region steers the global placement only. Its group is dissolved
       before legalization and its box is kept as a property of the block,
       which the placement check reads.
     - run record "Release 1.2 log region" (attempts B and C), placement
       check ``region log registers`` in CI
   * - R2
     - With the region's bottom edge 30% of its height under the log SRAM,
       the write arbiter is pushed to (38, 54) um, and its one-cycle loop
       from ``m2s_wr_valid`` through the FIFO's occupancy near x = 100 um
       crosses the region twice, about 120 um of wire. Placed, it misses by
       35.7 ps, and after the global-route repair it is the worst path.
     - serious
     - The bottom edge is raised to 20% of the height under the log SRAM,
       which leaves the corridor south of the region, where the arbiter sat
       in release 1.0, to the write path. After the global-route repair the
       arbiter's loop is no longer the worst path (+50.4 ps worst).
     - run record "Release 1.2 log region" (attempt C2), sign-off
       ``slack`` of ``northing_ecc_r12``
   * - R3
     - No placed gain on the log's paths: ``u_log.write_pointer`` at +76.1 ps
       with the region against +82.2 ps in release 1.0, both with placement
       parasitics.
     - minor
     - The gain is judged on the routed database against release 1.0's
       +13.6 ps, and the release record gives both.
     - run record "Release 1.2 log region", sign-off ``slack``
   * - R4
     - Gates that feed the log SRAM or a placer buffer never join the group:
       after global placement 1,444 cells (140 um2) that feed only the log
       were inside the region without being members.
     - minor
     - None. The membership rule only decides which cells the global
       placement holds in the region, and the legalizer is free of the
       group. Gates left out were placed beside their loads.
     - placed figures in the run record "Release 1.2 log region"
   * - R5
     - The global placer counts the log SRAM and its halo as free space and
       adds its pin-density allowance (249.1 um2) to the members, so it
       reads the region 53.0% full against the planned 47%.
     - minor
     - None. The global placement converged in the region (overflow under
       0.1), and the legalized region is 51.3% full.
     - global placement log of attempt C
   * - R6
     - Two statements of the first text were false: new cells adopted by
       position took in 60 gates that also feed other units, and two fixed
       trunk buffers stand inside the region at (70.0, 93.3) um.
     - minor
     - The adoption step is gone with the group's release before
       legalization, and the text no longer claims that the trunk stays
       outside the region.
     - Northing-ECC specification, Floorplan, Log region
