Release 1.2 build (r12-1)
=========================

``make r12-final`` built release 1.2 from the placement of attempt C2 (run
record "Release 1.2 log region") at commit ``e3cc6c6``, with four threads up
to the clock tree and eight for routing, and ``signoff run
signoff/northing_ecc_r12.toml --record`` signed off the final database.
The project's checks ran on it afterwards. The release 1.0 final database
that ``frozen`` compares against was the one of run ``release-4``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis
     - 0
     - 48,482 cells, netlist current, core size reported again
   * - floorplan and grid
     - 2
     - release 1.0's die and core, 54.13% at the floorplan
   * - placement, with its report and global route
     - 9
     - overflow 0, log region 52.4% full
   * - clock tree and repair
     - 4
     - setup +53.74 ps, hold +4.95 ps
   * - global route and repair
     - 10
     - setup +50.40 ps, overflow 0, 747,560 um
   * - detailed route
     - 70
     - 6 markers, peak memory 25.3 GB
   * - ECO: extraction, repair, detailed route of every net
     - 54 (50 in the router)
     - 17 slew buffers, 1 resized cell, 47 hold buffers; 0 markers
   * - threshold swap
     - 1
     - no path inside its 5 ps margin
   * - final (fill, report, GDS)
     - 4
     -
   * - ``signoff run ... --record``
     - 15
     - SIGNOFF FAIL on ``clocks`` and ``goals``
   * - project checks
     - 15
     - all pass but the clock trunk's core_clk skew

The verdict line::

   SIGNOFF FAIL northing_ecc_r12 (not signed off): 27 passed; failed: clocks, goals; not applicable: antenna, rebuilt, levels, faults, record

and the failing items::

   fail slew/func/TT: 73.694 ps (at most 60), u_scrub.u_slots.slot_data[1][62]$_DFFE_PP_/CLK; 1 of 13220 pins over
   fail placed_cells: 59515 (at most 57512)
   fail wire_length_um: 6.3168e+05 (at most 5.8497e+05)
   fail power_mw: 72.792 (at most 71.2)

``equiv`` proved every point of the release 1.2 layout against its own
synthesis, 13,222 of 13,222 registers among them, and ``frozen`` found no
change of ports, pins, pin order or outline against release 1.0.

Before and after
----------------

Release 1.0 figures are those of run ``release-3``. Figures on the SRAMs rest
on their typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.2 target
     - release 1.2 (r12-1)
   * - setup at SS, func
     - +13.6 ps
     - at least +30 ps
     - +33.4 ps
   * - setup at SS, shift
     - +472.7 ps
     -
     - +502.9 ps
   * - hold at SS, TT, FF
     - +23.9, +12.7, +4.0 ps
     - at least +4.0 ps each
     - +27.6, +15.2, +4.4 ps
   * - standard cells placed
     - 57,512
     - at most 57,512
     - 59,515 (miss)
   * - routed wire
     - 584,967 um
     - at most 584,967 um
     - 631,679 um (miss)
   * - power at the workload
     - 71.2 mW
     - at most 71.2 mW
     - 72.8 mW (miss)
   * - ``equiv``
     - passes
     - every point decided
     - passes, every point decided
   * - clock slew
     - passes
     - Liberty and SDC limits
     - 73.7 ps against 60 ps at TT on one pin (miss)
   * - core_clk at SS
     - 263.2 to 326.7 ps, skew 63.5 ps
     - 350 ps, 80 ps
     - 259.9 to 347.9 ps, skew 88.0 ps (miss)
   * - regions at SS (write, read, buffer, scrubber, log, always-on)
     - within 45.2 ps
     - 80 ps each
     - 54.8, 57.5, 76.8, 47.8, 31.3, 30.9 ps
   * - idle against full load, TT
     - 12.23%
     - at most 15%
     - 10.81% (4.216 mW of standard cells idle)
   * - SLVT share
     - 9.3% (5,366 of 57,512)
     - at most 32%
     - 8.8% (5,227 of 59,515)
   * - IR drop, VDD and VSS
     - 1.44%, 1.29%
     - at most 2%
     - 1.46%, 1.32%
   * - scan shift
     - 18 of 18 chains
     - every chain
     - 18 of 18 chains, 816 to 817 flops on core_clk
   * - four-state reset
     - passes
     - passes
     - passes on the release 1.2 netlist
   * - DRC, LVS
     - pass
     - pass
     - pass

Hold buffers by cause
---------------------

Counted by ``scripts/hold_report.py`` on each final database (instances
``hold<N>`` of ``repair_timing -hold``, traced through buffers and inverters
to their driver and sinks; register pairs by the unit of each register).

.. list-table::
   :header-rows: 1

   * - Cause
     - release 1.0
     - release 1.2
   * - input ports
     - 2,883
     - 3,283
   * - scan paths
     - 124
     - 351
   * - SRAM inputs
     - 146
     - 782
   * - register to register
     - 120 (read to read 112, write 5, log 2, register block 1)
     - 320 (write to write 191, read 82, buffer 42, log 2, register block 2, clocking 1)
   * - not classified
     - 1
     - 129 (driven by unnamed gates whose unit the trace does not reach)
   * - total
     - 3,274
     - 4,865

The 1,591 added hold buffers are most of the 2,003 added cells. The SRAM
inputs and the response buffer's registers lie in the buffer tree, whose
sinks spread from 271.1 to 347.9 ps at SS (76.8 ps, against 45.2 ps or less
in every region of release 1.0), and that spread is also the core_clk skew
miss.

Worst setup endpoints
---------------------

Release 1.0 (``release-3``): all 20 worst endpoints start at
``u_log.event_device[3]`` and end in the log, from +13.6 ps
(``u_log.write_pointer[4]``) to +40.4 ps (``u_log.u_dropped.count[9]``).

Release 1.2 (``r12-1``), func at SS:

.. list-table::
   :header-rows: 1

   * - Rank
     - Slack (ps)
     - Endpoint
     - Startpoint
   * - 1
     - 33.4
     - ``u_log.log_count[2]``
     - ``u_log.counter_index_held[4]``
   * - 2
     - 35.1
     - ``u_log.log_count[3]``
     - ``u_log.counter_index_held[4]``
   * - 3
     - 37.5
     - ``u_write.u_fifo.behind_busy``
     - ``dram_wr_ready``
   * - 4
     - 40.6
     - ``u_log.counter_value[2]``
     - ``u_log.counter_index_held[3]``
   * - 5
     - 41.5
     - ``u_write.u_fifo.write_pointer[1]``
     - ``dram_wr_ready``
   * - 6 to 20
     - 42.0 to 53.3
     - ``u_log.write_pointer``, ``log_count``, ``counter_value``, one counter; ``u_write.u_fifo`` pointers and ``behind_valid``; ``u_write.u_arbiter.m2s_wr_ready``
     - ``u_log.counter_index_held``, ``u_log.event_valid``, ``dram_wr_ready``, ``m2s_wr_valid``

The log's event paths of release 1.0 are gone from the list; the log's worst
paths now start at the register block's held counter index, and the write
egress ready paths follow within 4 ps.

What failed or was not checked
------------------------------

- ``clocks``: one scrubber register at the far end of its leaf net misses the
  clock slew limit at TT (pending row). A routed ECO that moves it to a leaf
  in its channel was not made in this run.
- ``goals``: cells, routed wire and power miss release 1.0's figures (pending
  rows with their causes). No cell or power recovery was tried.
- Clock trunk: core_clk skew 88.0 ps at SS, from the buffer tree (pending
  row ``r12 clock trunk``).
- The release run of all three configurations from an empty build folder
  was not made.

``make handoff`` and ``make handoff-check`` built release 1.2's views from
this database and read them back (``handoff exit 0``); the integration notes
give their figures. CI (``.ci/run``) from a fresh clone with an empty HOME
exited 0 at commit ``0808157`` in 1,193 s and at commit ``d05b07a`` in
1,032 s, with the placement fault test at 31 of 31 cases on the release 1.2
placement.
