Closure, first round: grid, flops, memory clocks, scan ports, margins
======================================================================

The runs of this round judge the changes made at the causes of the eco-1
misses at placement, the clock tree and global route. None of them was
routed in detail, so none was judged by the sign-off command in full.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss of eco-1
     - Cause
     - Change
   * - ``ir``, ``drc`` (M6.W.2)
     - thin M8/M9 mesh, no VDD M8 under the feed points; full via stacks
     - new grid (run record "Power grid")
   * - ``rtl``
     - synthesis merged eight registers into equal twins
     - ``keep`` on every flop before synthesis (``synth_keep_flops.tcl``)
   * - trunk report, hold on SRAM inputs
     - one nine-sink clock net to the buffer SRAMs, 253 ps of slew, 45 ps
       later when routed than estimated
     - a feed and a channel buffer for each SRAM pin channel
   * - ``electrical`` (port buffers)
     - chains stitched after the ports were buffered
     - a ``BUFx2`` beside each scan pin, added at stitching
   * - ``electrical`` (slew), ``slack`` (setup)
     - repair on estimates without margin
     - ``SLEW_MARGIN`` and ``CAP_MARGIN`` 20, ``SETUP_SLACK_MARGIN`` 20

Soft blockages over the SRAM pin channels (place-5, dropped)
-------------------------------------------------------------

Variant ``t3`` had, besides the changes above, soft placement blockages over
the two pin channels, to keep the scrubber's logic out of them. Placed setup
fell from +45.5 ps (place-4) to -306 ps and the wirelength rose by 10%::

   t3: 3_place.odb after global route, ideal clocks
   wns max -306.00
   u_buffer.s2m_rsp_data[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  937.22 1243.22 -306.00 (VIOLATED)
   [INFO GRT-0018] Total wirelength: 716819 um

The worst paths start at ``u_buffer.read_in_flight`` and end at the output
stage, through chains of repair buffers: the output stage reads the SRAMs'
data pins, which lie in the channels, and the blockages pushed it out of them.
The blockages were removed. The clock tree of ``t3`` (cts-5) still ran, and
showed the memory groups within 5 ps of each other in each channel before
balancing (184 to 201 ps at SS), against the 200 ps spread that the builder's
own tree had given them.

Variant t4 (place-6)
--------------------

Every change above without the blockages, from a new synthesis (48,970
cells, 8 more flops than before).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4 (eco-1's placement)
     - place-6 (t4)
   * - placed setup WNS, ideal clocks
     - +45.5 ps
     - +22.4 ps
   * - placed hold WNS
     - -5.5 ps
     - -1.9 ps
   * - global-route overflow
     - 0
     - 0
   * - wirelength at placement
     - 649,568 um
     - 646,572 um
   * - utilization (``check_placement.py``)
     - 54.07%
     - 54.08%
   * - core
     - 118.530 x 166.050 um
     - 118.476 x 166.050 um

The core follows the synthesized area, so one site less in width came with
the new netlist; the die, 122.796 x 170.370 um (20,921 um2), stays inside the
outline goal of 20,720 to 21,140 um2. The placement check gives no miss, and
the scan chains, now with a port buffer at each end, are 816 to 817 flops on
core_clk, 117 on ring_clk and 10 on ref_clk. The scan shift simulation passed
all 18 chains on the clock-tree database of ``t3``, whose chains have the
same port buffers.

Clock tree of t4 (cts-6)
------------------------

The ten memory groups came out of the builder at 184 to 201 ps and were
balanced with the register groups to the target of 291.4 ps. After balancing
every group mean lies between 285.1 and 299.1 ps at SS without derate, the
nine buffer SRAMs between 289.1 and 296.5 ps::

   clock_balance: round 1 target 291.4 ps, 50 delay buffers
   clock_balance: round 4 target 291.4 ps, 0 delay buffers
   [INFO RSZ-0032] Inserted 2825 hold buffers.
   worst slack max 22.14
   worst slack min 8.05

Trunk report on the clock-tree database (``scripts/trunk_report.py``,
placement parasitics, SS with the 5% derate, ``build/trunk/t4_cts.txt``):

.. list-table::
   :header-rows: 1

   * - Region
     - cts-trunk-2 (t2) max / skew (ps)
     - cts-6 (t4) max / skew (ps)
   * - write
     - not kept / 44.3
     - 363.8 / 55.1
   * - read
     - not kept / 36.7
     - 335.5 / 41.9
   * - buffer (SRAM pins included)
     - not kept / 50.4
     - 355.8 / 50.6
   * - scrubber
     - not kept / 28.1
     - 326.4 / 32.0
   * - log
     - not kept / 43.9
     - 339.4 / 31.3
   * - always-on
     - not kept / 68.4
     - 371.0 / 67.2
   * - core_clk
     - 359.6 / 68.4
     - 371.0 / 77.4

The latest sinks at this stage are registers (W1 behind its leaf gate, W2,
the output stage's second entry), not SRAM pins. On t2 the same estimate read
359.6 ps at the clock tree and the routed database then gave at most 324 ps
at every register region, so the placement estimate is pessimistic for the
far sinks. Whether t4 meets 350 ps and 80 ps is for the routed database to
show. Hold repair needed 2,825 buffers against 3,182 on t2, and setup after
repair is +22.1 ps against +9.0 ps, with the 20 ps margin.

Register correspondence on t4
-----------------------------

``signoff run --only rtl,equiv`` on the placed and stitched database of
place-6 (a copy of the configuration with ``files.odb`` at ``3_place.odb``,
out folder ``build/signoff/rtl_t4``)::

   PASS  equiv        6 of 6 items passed, 44 s
   PASS  rtl          7 of 7 items passed, 210 s
         note: not a full proof: 159 of 42368 compare points rest on 20000 random cycles (u_read.r2_s1[10], ...)

On eco-1 the same check failed after 1,343 s with 10,484 of 12,864 next
states unproved. The points left to random cycles are the second syndrome
(``u_read.r2_s1``) and the encoded line (``u_write.w2_line``), whose XOR trees
synthesis restructured.

Global route of t4 (grt-6)
--------------------------

Global route with repair on its parasitics, 8 threads
(``5_1_grt.log``)::

   Total          2831711       1000729           35.34%             0 /  0 /  0
   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0038] Inserted 51 buffers in 28 nets.
   repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0046] Found 395 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 398 hold buffers.

Eleven endpoints (the log's write pointer first) lay inside the 20 ps margin
at +3.3 ps and were repaired. After repair setup is +26.4 ps and hold +9.7 ps,
with no overflow and 697,290 um of global routes. With the 16 ps that routing
cost on eco-1, that leaves about 10 ps of setup at detailed route.
``runs/global-route-t4.png`` is the layout after this step (colours as in the
README's picture).

Not run
-------

Detailed routing of t4 was started but not finished in this round, so the
routed trunk report, the scan shift simulation and the full sign-off run on
t4 are still to come. Every row of ``signoff/pending`` stays until that run.
