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

Release run (release-2)
-----------------------

The same checkout, moved to ``784a8ca`` (the swap stage, the empty pending
list and the record of record-1), ran ``make signoff
SIGNOFF_FLAGS=--release`` from 22:00 UTC. Every stage through the ECO kept
its results, since its inputs were unchanged; the swap stage, the final
stage, the sign-off command and the project's checks ran, in 47 minutes::

   swap: pass 1, 1 endpoints inside 5.0 ps, 8 swaps in all
   worst slack max 13.5714
   worst slack min 2.9177

   PASS  slack        42 of 42 items passed, 172 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS northing_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   == utilization and floorplan: pass
   == SLVT share: pass
   == clock trunk: pass
   == idle power: pass
   == scan shift: pass
   == four-state reset: pass

This is not one uninterrupted run from a clean checkout at one commit: the
flow ran in release-1 from an empty build folder, the record was written by
record-1, and release-2 reused the stages before the swap. A single clean
run of ``784a8ca`` or later has not been made.

Figures of release-2 (sign-off command, ``build/signoff/full/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +13.6 / +179.1 / +235.0 ps
   * - setup slack, shift SS
     - +472.7 ps
   * - hold slack, SS / TT / FF (both modes)
     - +23.9 / +12.7 / +4.0 ps
   * - core_clk mean latency at SS, skew (sign-off)
     - 261.7 ps, 60.3 ps
   * - clock pin slew at TT
     - 32.7 ps
   * - port skew
     - 26.4 ps
   * - IR drop, VDD / VSS
     - 1.44% (10.1 mV) / 1.29% (9.0 mV), estimate
   * - worst slew
     - 268.4 ps at FF against 320 ps
   * - power at the workload, SRAMs at 3 mW
     - 71.2 mW (estimate)
   * - cells after synthesis / in the final database
     - 48,960 / 57,512 (SLVT 9.3%)
   * - wirelength
     - 584,967 um

Worst paths at SS and FF in func (``timing/func/SS`` and ``timing/func/FF``;
shift is the same or larger)::

   SS setup  +13.6 ps  u_log.event_device[3]$_DFFE_PP_ -> u_log.write_pointer[4]$_SDFFE_PP0P_
             arrival 1.1635 ns, required 1.1771 ns
   SS hold   +23.9 ps  u_read.r1_tag[0]$_DFF_P_ -> u_read.r2_tag[0]$_DFF_P_
             arrival 0.3274 ns, required 0.3035 ns
   FF setup  +235.0 ps dram_wr_ready (input port) -> u_write.u_fifo.u_head_gate.u_cell/ENA
             arrival 0.7923 ns, required 1.0272 ns
   FF hold   +4.0 ps   u_read.r1_addr[10]$_DFF_P_ -> u_read.r2_addr[10]$_DFF_P_
             arrival 0.2158 ns, required 0.2118 ns

Trunk report
------------

``scripts/trunk_report.py`` on the release-2 database with the sign-off
parasitics, late arrival at every flop and SRAM clock pin with the SDC's
late derate. The shift rows equal the func rows in every tree, since the
tree is the same and the SDC changes only the periods. Limits at SS:
350 ps and 80 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - sinks (SRAM pins)
     - SS min / max / skew (ps)
     - TT min / max / skew (ps)
     - FF min / max / skew (ps)
   * - write
     - 4718 (0)
     - 263.2 / 290.5 / 27.3
     - 203.7 / 227.4 / 23.7
     - 172.7 / 194.2 / 21.4
   * - read
     - 2075 (0)
     - 281.5 / 326.7 / 45.2
     - 214.5 / 256.9 / 42.4
     - 178.9 / 220.2 / 41.3
   * - buffer
     - 1076 (18)
     - 277.1 / 308.4 / 31.3
     - 216.0 / 244.5 / 28.5
     - 175.4 / 211.8 / 36.4
   * - scrubber
     - 1194 (0)
     - 285.9 / 308.4 / 22.5
     - 218.6 / 239.2 / 20.6
     - 182.6 / 203.0 / 20.4
   * - log
     - 2546 (2)
     - 267.1 / 299.6 / 32.5
     - 207.7 / 229.1 / 21.4
     - 176.0 / 197.6 / 21.6
   * - always-on
     - 1495 (0)
     - 272.1 / 309.3 / 37.2
     - 212.2 / 247.4 / 35.3
     - 181.2 / 216.2 / 35.0
   * - core_clk
     - 13104 (20)
     - 263.2 / 326.7 / 63.5
     - 203.7 / 256.9 / 53.2
     - 172.7 / 220.2 / 47.4
   * - ring_clk
     - 123 (0)
     - 73.6 / 81.5 / 7.8
     - 53.9 / 62.1 / 8.2
     - 44.2 / 52.9 / 8.7
   * - ref_clk
     - 12 (0)
     - 75.9 / 80.0 / 4.1
     - 56.8 / 60.3 / 3.5
     - 47.4 / 50.5 / 3.1

core_clk spans 263.2 to 326.7 ps with 63.5 ps of skew at SS, against 350 ps
and 80 ps; the latest sink is ``u_read.r4_data[133]``. Figures at the 20 SRAM
clock pins rest on the typical-only SRAM model and are estimates.

Power
-----

``scripts/power_check.py`` on the release-2 database at TT with its own
extraction. Activity is from ``+test=workload`` of the testbench, simulated
on the final netlist (Verilator, platform cell models): full load from
1,233.25 to 3,233.25 ns (one line each way every cycle, 64 GB/s), idle from
5,670.25 to 7,170.25 ns (clocks running, no traffic). 99.4% of the pins take
their activity from the dump.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full load
     - Idle
   * - standard cells
     - 35.778 mW
     - 4.377 mW
   * - of which sequential / combinational / clock
     - 14.765 / 11.691 / 9.319 mW
     - 0.647 / 3.095 / 0.635 mW
   * - ten SRAMs at 3 mW each
     - 30 mW
     - 30 mW
   * - total with the SRAMs at 3 mW
     - 65.8 mW
     - 34.4 mW
   * - register toggle rate, core_clk (13,706 outputs)
     - 0.211 a cycle
     - 0.0000 a cycle
   * - register toggle rate, ring_clk (123) / ref_clk (12)
     - 0.263 / 0.083 a cycle
     - 0.261 / 0.082 a cycle
   * - regional gates write, read, buffer enabled
     - 100% of the window
     - 0%
   * - regional gate log / scrubber enabled
     - 6.9% / 0%
     - 0% / 0%
   * - leaf gates W1, R1, buffer head and second, FIFO entry 0
     - 100%
     - 0%
   * - leaf gates FIFO entries 1 to 4
     - 0%
     - 0%
   * - leaf gate of the FIFO head
     - 100%
     - 100%

Idle standard-cell power is 12.23% of full load, against 15%. The SRAMs'
own Liberty gives 50.1 mW at full load and 1.3 mW idle; those figures are
not used. The FIFO head's leaf gate stays enabled when idle, and costs part
of the idle clock power.

Hand-off views
--------------

``make -j3 handoff`` and ``make handoff-check`` ran after release-2 in the
same checkout, from its final database and the sign-off parasitics, and both
exited 0 (22:57 and 22:59 UTC). They built the GDS, the abstract LEF, a
Liberty model for SS, TT and FF, the netlist, the SPEF of each corner and
the SDC of each mode, and read the LEF and every model back in a wrapper.
Worst port slack, model less block, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - every input group (host, DRAM, ring, scan)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``host_out``
     - -34.2
     - -18.3
     - -15.4
     - -13.6
   * - ``dram_out``
     - -39.9
     - -19.8
     - -24.5
     - -14.6
   * - ``core_scan_out``
     - -40.1
     - -20.0
     - -24.8
     - -14.2
   * - ring and ref outputs
     - -6.9 to -10.7
     - -1.2 to +1.9
     - -5.1 to -7.1
     - -0.7 to -3.9

As in the first build, the models are exact at the inputs and pessimistic at
the outputs by up to 40 ps. Without port drivers the host inputs read
-0.2 ps of hold at FF on both sides, while sign-off, with the
specification's driver, meets hold at FF (+4.0 ps). The Liberty models have
no pg_pin groups.
