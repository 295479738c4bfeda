Release 1.2 closing ECO (r12-3)
===============================

Run ``r12-2`` left release 1.2 with four misses that its layout alone caused:
six DRC markers beside the ``core_clk`` pin, five data pins over the slew
limit, a port register clocked 57.5 ps after the port registers' mean, and
+2.5 ps of hold at FF against the goal of +4.0 ps. The project's trunk report
also read 363.7 ps of ``core_clk`` latency against 350 ps and 92.1 ps of skew
against 80 ps. This run adds a closing ECO on r12-2's routed and swapped
database (``make r12-close``, between the threshold swaps and the final
stage), and signs off the result. Every earlier stage of r12-2 was reused
unchanged (each reported "inputs unchanged").

Causes
------

Each miss was read on r12-2's final database with sign-off's parasitics
(``build/signoff/r12-record/parasitics``) in OpenSTA.

* The markers are line ends of the trunk net ``clk_root696``, the net from the
  root buffer to the five regional gates and the always-on buffer. The
  ``clock_trunk`` rule of the tree step gives M4 and M5 a width of 48 nm and
  M6 and M7 64 nm, twice each layer's minimum, and the deck's M4.W.3 to
  M7.W.3 allow no width that is an even multiple of the minimum. Where a
  segment ends without a via or another segment over its end, the 48 nm edge
  is a marker. The r12-2 route of this short net left four such ends on M4
  and two on M5; other routes of the same rule had covered them.
* The slew pins are on three long nets of the read path's R3 to R4 stage,
  ``r4_data[112]`` and ``r4_data[430]`` (INVx2 drivers, 35 and 34 fF) and
  ``u_read.corrected_data[149]`` (an XOR2x2, 37 fF). The ECO stage of r12-2
  repaired slew on its own estimate and then routed every net again.
* The late port registers were the four sinks of one always-on leaf buffer,
  ``clkbuf_leaf_18_clk_always697_registers698``, at 350.9 ps on its output
  where the other 18 leaves of that tree read 297 to 314 ps. Its input wire
  from ``clkbuf_1_0__f`` took 46.8 ps with a 157 ps slew, and its sinks lie
  20 to 26 um above and below it, beside leaves 0 and 15.
* The latest sinks of the trunk report were the SRAM clock pins of the
  response buffer (347 to 364 ps), each behind its own chain of delay buffers
  from the tree step's balancing and a BUFx6f driving 50 fF. Their inputs
  had 113 ps or more of setup slack at SS.

The stage
---------

``flow/r12/close_extract.tcl`` extracts the input database in a session of
its own with sign-off's via resistances. ``flow/r12/close_eco.tcl`` reads
that SPEF for both corners, keeps it for every net that it does not change,
and estimates the changed nets from their placement. Each round then
legalizes the new and resized cells with every other cell locked, destroys
the wires of the changed nets and of unchanged nets whose M1 or M2 wires
cross a new or moved cell, and global-routes them incrementally. The
detailed route is that of release 1.1's ECO (``eco/eco1_route.tcl``): only
nets without wires are routed, with the clock rules' spacing relaxed to the
layers' for the route, and a pin that stops an attempt with DRT-1231 has its
net routed again in the next.

Round 1 makes these edits:

* the ``clock_trunk`` widths on M4 to M7 become three times the minimum (72 nm
  on M4 and M5, 96 nm on M6 and M7), the width of a wire across two tracks,
  and ``clk_root696`` is routed again;
* every ``core_clk`` port register clocked more than 40 ps after the port
  registers' mean (2,541 registers, mean 296.1 ps in the flow's terms) moves
  to the nearest leaf buffer of its tree that is within 15 ps of the mean,
  and a leaf left with dummy loads alone is removed with them: the four
  sinks of leaf 18 moved to leaves 0 and 15 (5.5 to 22.2 um away), and leaf
  18 and its INVx13 dummy load were removed;
* each SRAM clock pin reached after 340 ps loses the last delay buffer of its
  chain, and its driver becomes a BUFx16f: nine of the ten SRAMs;
* the driver of every net over the slew limit on the extraction is upsized
  (INVx2 to INVx6 on two nets) or gets a BUFx6f beside it (the XOR2x2);
  ``repair_design`` reads the estimate of a net that it has not changed, and
  left all three;
* hold repair at a 6 ps margin, keeping setup above 31 ps: 32 buffers.

Round 2 extracts round 1's routed database and repairs slew and hold again,
since round 1's hold figures rested on the estimate of its new clock wires.

First attempts
--------------

Three versions of round 1 were run on r12-2's database before the stage was
committed, none of them routed:

* Moving leaf 18 to the net above its parent (``clknet_0``) put its sinks
  87 ps earlier on the estimate, below the mean by more than it had been
  above it, and cost 18 ps of setup on ``u_scrub.u_slots.state[1][0]``.
* The legalization check failed (DPL-0033, 8 overlaps) because the resized
  clock drivers had status FIRM and were neither locked nor moved. New and
  resized cells are now set PLACED and FIRM cells are locked with the rest.
* ``insert_buffer`` without ``-buffer_name`` and ``-net_name`` stopped with
  signal 11 in ``dbBlock::makeNewInstName``.

Round 1 alone (run r12-3a)
--------------------------

With round 1 alone (the stage before round 2 was added), the route of the 229
changed nets stopped once on DRT-1231 at ``u_write.w2_line[565]$_DFF_P_/SE``
and ended with 0 markers on the second attempt. ``signoff run
signoff/northing_ecc_r12.toml`` on its final database ended::

   SIGNOFF FAIL northing_ecc_r12 (not signed off): 26 passed; failed: drc, clocks, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults

where ``drc``, ``clocks`` and ``electrical`` failed only because nothing
failed under their pending rows any more: no M4.W.3 or M5.W.3 marker, port
register skew 25.4 ps at SS (0 of 2,548 registers over), worst data slew
307.7 ps. Setup at SS rose to +46.5 ps. Hold at FF fell to +0.5 ps, at
``u_log.u_entries.u_macro/wdata_in[8]`` from ``u_log.event_device[3]``: with
leaf 18 gone, ``clknet_1_0__leaf`` carries 35 fF in place of 57 fF, so leaf
11 and the log registers behind it launch earlier, and round 1's estimate of
that net did not show it. The trunk report on that database passed (latest
sink 335.9 ps, skew 64.0 ps, buffer tree 57.6 ps, always-on 31.7 ps). Round 2
was added for this hold miss.

Build
-----

Both rounds ran from r12-2's routed and swapped database, with routes on 14
threads (``R12_ROUTE_CORES``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - Result
   * - round 1: extraction, edits and repairs
     - 3
     - setup +30.2 ps and hold +2.5 ps at the start (sign-off read +30.19 and +2.51), 32 hold buffers, 44 new, moved or resized cells, 229 nets routed again
   * - round 1: detailed route
     - 15
     - attempt 1 stopped on DRT-1231, attempt 2: 905 markers after the first pass, 0 at the end
   * - round 2: extraction, repairs
     - 2
     - setup +46.4 ps and hold +0.5 ps at the start (sign-off of r12-3a: +46.5 and +0.53), 10 hold buffers, 47 nets routed again
   * - round 2: detailed route
     - 10
     - 140 markers after the first pass, 0 at the end, peak memory 13.8 GB
   * - final stage and GDS
     - 6
     -

Both rounds (run r12-3b)
------------------------

The stage as committed in ``6255e03`` (both rounds, the clock trunk rule's
M1 to M3 widths unchanged) routed round 1 as above and round 2's 47 nets with
0 markers. ``signoff run`` on its final database ended::

   SIGNOFF FAIL northing_ecc_r12 (not signed off): 27 passed; failed: routing, drc, goals; not applicable: antenna, rebuilt, levels, faults

Hold at FF was +6.2 ps (``u_write.w2_line[286]`` to the write FIFO), +23.0
ps at SS and +13.7 ps at TT, and setup at SS +45.9 ps, so the hold goals
passed and their pending rows were left with nothing to hold. ``clocks`` and
``electrical`` passed with their rows removed. A new marker came with the
rerouted trunk net, in both ``drc`` and ``routing``::

   fail rule/M2.S.1: 1 of 'Min. spacing between two M2' edges, when both edges are > 36 nm : 18nm' at (62.18, 3.03) in northing_ecc; stock blocks have none
   fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: clk_root696 and net2038 at 62.181 3.029 um

``clk_root696`` reached the CLK pin of a regional gate with a 36 nm M2 wire
(the rule's double width on M2) from (62.127, 3.033) to (62.235, 3.069) um,
9 nm from the 18 nm M2 wire of ``net2038``, the gates' SE net, on the next
track. The router had reported no marker. The stage now gives the rule the
layer's own width on M1 to M3, where its wires are pin access, and keeps the
double spacing there; the hand-off of r12-3b was stopped.

Run r12-3
---------

The stage with the M1 to M3 widths (commit ``9cff6ba``) ran both rounds from
r12-2's database again: round 1 routed 229 nets (one DRT-1231 retry, at the
same pin), round 2 inserted 10 hold buffers and routed 47 nets, both with 0
markers, and the final stage wrote the GDS, 31 minutes in all.
``signoff run signoff/northing_ecc_r12.toml --record`` on its final database
wrote ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN northing_ecc_r12 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

``drc`` and ``routing`` passed with no marker and no spacing violation, and
the failing goals are cells, wire and power, each on a row of
``signoff/pending``::

   fail placed_cells: 61054 (at most 57512)
   fail wire_length_um: 6.3239e+05 (at most 5.8497e+05)
   fail power_mw: 72.843 (at most 71.2)

.. list-table::
   :header-rows: 1

   * - Figure
     - r12-2
     - r12-3
   * - setup at SS, func
     - +30.2 ps
     - +46.2 ps
   * - hold at SS, TT, FF
     - +23.3, +15.6, +2.5 ps
     - +23.7, +14.0, +6.2 ps
   * - port register skew at SS, TT, FF (``core_clk``)
     - 57.5, 50.5, 45.8 ps
     - 25.6, 26.8, 30.4 ps
   * - worst data slew at SS
     - 424.5 ps (5 pins over)
     - 307.7 ps (none over)
   * - DRC markers judged
     - 6 (M4.W.3, M5.W.3)
     - 0
   * - ``core_clk`` latency and skew at SS (trunk report)
     - 271.6 to 363.7 ps, 92.1 ps
     - 271.5 to 335.7 ps, 64.2 ps
   * - regional skew, buffer tree and always-on tree
     - 85.8, 80.2 ps
     - 57.6, 31.9 ps
   * - placed cells
     - 61,022
     - 61,054
   * - routed wire
     - 632,903 um
     - 632,389 um
   * - power at the workload (estimate)
     - 72.9 mW
     - 72.8 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.46%, 1.34%
     - 1.46%, 1.32%

The project checks on the final database and this run's parasitics all pass:
utilization 54.16% at the floorplan with every log register inside its
region, SLVT 10.2% (6,248 of 61,054 cells), idle power 10.41% of full load
(4.108 of 39.456 mW of standard cells), the clock trunk report, scan shift
through 18 of 18 chains (816 and 817 flops on core_clk, 117 and 10), and the
four-state reset check. ``make r12-ndr-spacing`` measured the 278 changed
nets against the 80 ruled clock nets: 11 come closer than their rule's
spacing (six on M3 at 0.018 um, three on M4 and two on M5 at 0.024 um, the
LEF's spacing), none closer than the LEF's, since the route relaxes the rules'
spacing as release 1.1's did. The script exits 1 on those 11. Sign-off holds
ruled nets to the LEF's spacing and passes.

Hand-off
--------

``make handoff`` and ``make handoff-check`` built release 1.2's views from
the final database and this run's parasitics, one session a corner, and read
them back (both exit 0). The model matches the block at every input, and at
the outputs it is pessimistic by up to 43.1 ps for setup and 24.2 ps for
hold, as before. Without port drivers the functional inputs' hold at FF is
now +5.2 to +10.5 ps (the DRAM controller inputs read -0.1 ps in r12-2).
The integration notes give the new tables.

CI
--

``.ci/run`` from a fresh clone of commit ``19a49e5`` with an empty HOME
exited 0 in 2,002 s, on a machine shared with the hand-off run. The later
commits change only documents and this record.
