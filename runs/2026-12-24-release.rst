Release build and sign-off runs
===============================

Release build (release-1)
-------------------------

A fresh clone with an empty build folder ran
``make signoff SIGNOFF_FLAGS="--release --record"``, starting at commit
``02d9775`` at 18:32:57 UTC. While detailed routing ran, and before the ECO
stage began, the checkout moved to ``30552e9``, whose only change to the
flow is ``flow/scripts/eco_route.tcl`` (every signal net routed again after
the repairs, see run record "Closure, second round"). Every stage before the
ECO therefore had the same inputs at both commits. The synthesized netlist,
clock tree and global route equal those of variant ``t4``, and the clock-tree
database is identical byte for byte, so the flow repeats at its thread
counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis
     - 2
     - 48,960 cells
   * - floorplan and grid
     - 2
     - core 118.476 x 166.050 um
   * - placement
     - 10
     - 54.08% utilization
   * - clock tree and repair
     - 6
     -
   * - global route and repair
     - 10
     - overflow 0
   * - detailed route
     - 68
     - 6 markers (Rect Only on the ``core_clk`` pin net)
   * - ECO: extraction, repair, detailed route of every net
     - 62 (54 in the router)
     - 11 slew buffers, 2 resized cells, 51 hold buffers; 0 markers
   * - final (fill, report, GDS)
     - 5
     -

The sign-off step then stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command takes ``--release`` and ``--record`` only in separate runs. The
project's own checks still ran on the final database: placement, SLVT share
(9.3%, 5,364 of 57,512 cells), idle power, scan shift (18 of 18 chains) and
the four-state reset passed; the trunk report failed because the sign-off
parasitics it reads were not written. ``make handoff`` stopped for the same
reason.

Record run (record-1)
---------------------

``signoff run signoff/northing_ecc.toml -D variant=base --out
build/signoff/record --record`` on the release build, 22 minutes::

   SIGNOFF FAIL northing_ecc (not signed off): 23 passed; failed: rtl, ir, drc, electrical; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl``, ``ir``, ``drc`` and ``electrical`` failed only because their
pending rows from ``eco-1`` had nothing left under them::

   fail pending/*: nothing fails under the pending row northing_ecc:ir: remove the row

Their items all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-1
     - record-1
   * - ``ir``
     - VDD 9.73%, VSS 2.90%
     - VDD 1.44% (10.1 mV at ``g_data[0]``), VSS 1.29% (9.0 mV at ``g_data[1]``)
   * - ``drc``
     - 164 M6.W.2 markers
     - no marker beyond a stock block's rules (47 of 234 windows)
   * - ``rtl``
     - 10,484 of 12,864 next states unproved
     - 13,062 of 13,221 proved, 159 on 20,000 random cycles, every output and macro input proved
   * - ``electrical``
     - 16 pins over the slew limit (func), 12 unbuffered scan ports
     - 0 pins over at any corner or mode (worst 268.8 ps against 320 ps), every switching port buffered
   * - setup, func SS
     - -16.1 ps, 8 endpoints
     - -3.96 ps, 1 endpoint
   * - hold, FF
     - -21.7 ps, 5 endpoints
     - +3.99 ps
   * - core_clk latency, skew (sign-off figures)
     - 
     - mean 261.7 ps at SS, skew 60.3 ps
   * - power at the workload (SRAMs at 3 mW)
     - 71.5 mW
     - 71.2 mW (estimate)

The last setup miss::

   fail setup/func/SS: -0.00396 ns (at least 0), u_log.event_valid$_SDFF_PP0_/QN to
     u_log.u_counters.g_subchannel[1].g_rank[4].g_device[1].u_counter.count[13]$_SDFFE_PP0P_/D;
     1 of 27131 endpoints miss

The path leaves ``u_log.event_valid`` (SDFHx1, six loads, 202 ps of slew at
its output) and crosses the log counters, which lie spread over the
north-west of the core. Before the ECO the worst setup slack was -3.24 ps at
other log endpoints; the repair session read +11.3 ps after its resizing,
with placement estimates on the changed nets, and routing every net again
left this path at -3.96 ps. A repair margin of 5 ps was not enough for a
full reroute.

The ECO's own repair with ``repair_timing -sequence vt_swap`` stopped with a
segmentation fault on this database. ``flow/scripts/eco_swap.tcl`` does the
same step by hand: every RVT or LVT cell on a path inside 5 ps of setup
moves one threshold down, which keeps the footprint and the pins, so no wire
changes. On a copy of the final database it swapped eight cells of the one
path (two buffers to SLVT, five gates and the capturing flop to LVT) and
read::

   worst slack max 13.5714
   worst slack min 2.9177

The swap runs as a stage of its own between the ECO and the final stage.
``runs/signoff.csv`` is recorded from record-1 and ``signoff/pending`` is
empty.
