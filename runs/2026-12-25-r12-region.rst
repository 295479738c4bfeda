Release 1.2 log region (r12 placement attempts)
===============================================

Release 1.2 builds the patched RTL of release 1.1 in full (flow variant
``r12``) and gives the error log a placement region (specification,
Floorplan, Log region). Each attempt below was judged at placement, with the
placement report's global route and ideal clocks, against release 1.0 at the
same stage (run ``release-3``) and against the same netlist placed without a
region (variant ``r12n``, run here for the comparison only). Every run used
four threads up to the clock tree.

.. list-table:: Placement with global route, ideal clocks, slow corner
   :header-rows: 1

   * - Run
     - Region
     - Overflow
     - Wire (um)
     - Worst setup (ps)
     - Worst register path (ps)
     - Hold (ps)
   * - release 1.0
     - none
     - 0
     - 646,572
     - +22.40
     - +75.0
     - -1.93
   * - r12n
     - none
     - 0
     - 665,651
     - +11.02
     - +11.02
     - -0.35
   * - A
     - fence through legalization, 54% of its area
     - 1,223
     - 1,080,977
     - -1,611.68
     - -1,611.68
     - -1.22
   * - C
     - steers the global placement only
     - 0
     - 677,414
     - -100.05
     - +11.24
     - -2.52
   * - D
     - north-west, over the buffer block
     - global placement diverged (GPL-0307)
     -
     -
     -
     -
   * - E
     - two boxes, beside and over the buffer block
     - 265
     - 740,496
     - -138.73
     - -138.73
     - -1.56
   * - C2
     - as C, bottom edge raised 10 um
     - 0
     - 697,644
     - -42.45
     - -42.45
     - -0.96
   * - G
     - as C2, with the register block's cells
     - 0
     - 685,525
     - -31.93
     - +36.98
     - -1.40

Fence through legalization (A, B)
---------------------------------

Attempt A made the region an exclusive fence of 40.0 x 92.6 um, sized at 54%
of the log's 1,941.5 um2, and adopted every new cell inside it before each
legalization of the flow. The global placer read the region at 59.1% against
its target density of 0.60, kept its overflow near 0.98 for 230 iterations
and stopped the region at 0.296::

   [INFO GPL-0019] Utilization:                    59.115 %
   [INFO GPL-0057] Target density at minimum routing congestion: 0.7167 (log)

The placed global route overflowed on every layer (1,223 in all) and the
worst path, a log counter, missed by 1,611.68 ps through detours. Attempt B
sized the region at the core's standard-cell density at the floorplan
(48.2%, 44.0 x 94.0 um). The global placement then converged in the region
and was even (52 to 60% in 5 um bins), but the legalizer packed the group's
cells against the region's nearest edge::

   max displacement           60.2 u
   delta HPWL                   37 %

The middle of the region was left 3 to 25% full and its top and bottom rows
84 to 96% full (10 um bins). From attempt C on, the region steers the global
placement only: its group is dissolved before legalization and its box is
kept as the block property ``log_region``. Legalization then moved cells by
0.4 um on average (9.4 um at most) and added 3% of wire, as in release 1.0
(2%).

Position (C to E)
-----------------

In attempt C the log held its region, but the write arbiter was pushed to
(38, 54) um, and its one-cycle loop from ``m2s_wr_valid`` through the egress
FIFO's occupancy near x = 100 um crossed the region twice. After the clock
tree and the global-route repair (margin 20 ps) it was the worst path::

   Startpoint: m2s_wr_valid (input port clocked by core_clk)
                                 21.35   slack (MET)

Release 1.0 had +26.43 ps there, on a log path, with 691,680 um of routed
global wire against 726,756 um. Attempt D put the region in the north-west,
where release 1.0's placer had spread the counters, and the global placer
diverged. Attempt E followed the unconstrained placement of ``r12n`` with two
boxes, and crowded the channel between the second and third buffer columns
to 72%, which overflowed the placed global route.

Attempt C2 raised the bottom edge by 10 um so that the arbiter keeps the
corridor it has without a region. The arbiter's paths then pass, but the
register block, pushed out of the region, settled at its west edge
(x = 39 to 51 um), and the log's decisions followed it there, away from the
counters::

   u_log.log_count[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  939.68  982.13  -42.45 (VIOLATED)

Attempt G put the register block's registers and their own gates into the
region with the log's (14,015 cells, 44.0 x 101.3 um). The decisions then
stayed with the counters, and the worst register path rose to +36.98 ps at
placement, but the arbiter's input path fell to -31.93 ps again.

Clock tree and global route
---------------------------

C2 and G were taken through the clock tree and the global route with repair,
where the variant's setup margin of 50 ps applies (release 1.0 used 20 ps):

.. list-table:: After the global-route repair, slow corner
   :header-rows: 1

   * - Run
     - Setup after the tree (ps)
     - Setup (ps)
     - Worst path
     - Hold (ps)
     - Overflow
     - Wire (um)
   * - release 1.0
     - +22.14
     - +26.43
     - ``u_log.event_addr[33]`` to the log
     - +9.68
     - 0
     - 691,680
   * - C
     - +20.97
     - +21.35
     - ``m2s_wr_valid`` to the arbiter
     - +9.32
     - 0
     - 726,756
   * - C2
     - +53.74
     - +50.40
     - ``u_log.counter_index_held[5]`` to the read-out
     - -3.24
     - 0
     - 747,560
   * - G
     - +49.12
     - +44.45
     - ``m2s_wr_valid`` to the arbiter
     - -5.60
     - 0
     - 738,407

Attempt C2 is the release 1.2 floorplan: it has the most setup slack, no
overflow, and its hold misses (``u_read.r4_data`` to the buffer at -3.24 ps)
are left to the routed ECO's hold repair, as in release 1.0. Its global
route carries 8% more wire than release 1.0's, which is the cost of the
region's detours, and the target of at most 584,967 um routed stays to be
seen after the detailed route. D and E were not taken further, and G was
stopped after its global route.

Result
------

Built to GDS from C2 (run record "Release 1.2 build (r12-1)"), release 1.2
signs off setup at +33.4 ps at SS against release 1.0's +13.6 ps, with the
log's read-out still the worst path (``u_log.counter_index_held[4]`` to
``u_log.log_count[2]``). How much of the gain is the region's and how much
the larger repair margin's was not separated: no build without the region
went past placement. The region's cost is wire: 631,679 um routed against
584,967 um, a target that stays open with the cells and power.

What was not checked: D was not retried with a smaller ``max_phi_cof``, as
the placer's message suggests, and no region was tried for the response
buffer, whose tree spread is the release's clock skew miss.
