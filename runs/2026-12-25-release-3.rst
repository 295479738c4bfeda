Release run from a clean checkout (release-3)
=============================================

A fresh clone at commit ``11633cc``, with ``build`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` once, from 00:21:58 to 03:44:27
UTC (3 h 22 min), without a stop and without a change to the checkout. The
target exited 0. Every stage ran, on four threads up to the clock tree and
eight for routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis
     - 2
     - 48,960 cells
   * - floorplan and grid
     - 3
     - core 118.476 x 166.050 um
   * - placement, with its report and global route
     - 15
     - 54.08% utilization
   * - clock tree and repair
     - 6
     -
   * - global route and repair
     - 9
     - overflow 0
   * - detailed route
     - 65
     - 6 markers, peak memory 24.4 GB
   * - ECO: extraction, repair, detailed route of every net
     - 58 (53 in the router)
     - 11 slew buffers, 2 resized cells, 51 hold buffers; 0 markers
   * - threshold swap
     - 2
     - 8 cells on one log path, worst setup -3.96 to +13.57 ps
   * - final (fill, report, GDS)
     - 5
     -
   * - ``signoff run ... --release``
     - 21
     - SIGNOFF PASS
   * - project checks
     - 14
     - every check passes

The verdict line::

   SIGNOFF PASS northing_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the figures with ``runs/signoff.csv`` and
passed (21 of 21 items).

Repeatability
-------------

The placed, clock-tree, global-route and routed databases
(``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
``5_route_pre_eco.odb``) are identical byte for byte to those of release-1,
and the final netlist ``6_final.v`` to that of release-2. The synthesized
netlist differs only in its source paths. The final database and GDS differ
in bytes, and every figure of the sign-off report equals release-2's except
the bench's simulation time (3.02 s against 3.91 s). The layout picture of
the final database equals ``runs/release.png``.

Figures
-------

From ``build/signoff/full/report.json`` and the project checks of this run.
Figures that involve the SRAMs rest on their typical-only Liberty and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (README until now)
     - release-3
   * - setup, func SS / TT / FF
     - +13.6 / +179.1 / +235.0 ps
     - +13.6 / +179.1 / +235.0 ps
   * - setup, shift SS / TT / FF
     - +472.7 / +608.5 / +683.3 ps
     - +472.7 / +608.5 / +683.3 ps
   * - hold, both modes, SS / TT / FF
     - +23.9 / +12.7 / +4.0 ps
     - +23.9 / +12.7 / +4.0 ps
   * - IR drop, VDD
     - 1.44% (10.1 mV)
     - 1.44% (10.1 mV)
   * - router markers, DRC
     - 0, pass
     - 0, pass
   * - power at the workload, SRAMs at 3 mW
     - 71.2 mW
     - 71.2 mW
   * - core_clk at SS, func and shift
     - 263.2 to 326.7 ps, skew 63.5 ps, regions within 45.2 ps
     - 263.2 to 326.7 ps, skew 63.5 ps, regions within 45.2 ps
   * - idle against full load, TT
     - 12.23% (4.377 of 35.778 mW)
     - 12.23% (4.377 of 35.778 mW)
   * - SLVT share
     - 9.3% (5,366 of 57,512)
     - 9.3% (5,366 of 57,512)
   * - utilization
     - 54.08%
     - 54.08%
   * - scan shift
     - 18 of 18 chains
     - 18 of 18 chains
   * - four-state reset
     - pass
     - pass
   * - die area
     - 20,921 um2
     - 20,921 um2
   * - throughput, empty-buffer read latency
     - 64.0 GB/s, 5 cycles
     - 64.0 GB/s, 5 cycles
   * - line, branch coverage
     - 99.6%, 99.6%
     - 99.6%, 99.6%

The trunk table and the power table of ``runs/2026-12-24-release.rst`` hold
for this database row by row: the trunk report printed the same 54 rows and
the power check the same toggle rates (core_clk 0.2108, ring_clk 0.2625 and
ref_clk 0.0833 transitions a cycle) and clock-gate enable rates.

Hand-off views
--------------

``make -j3 handoff`` and ``make handoff-check`` ran on this database after
the sign-off, with the checkout moved to ``32652a4``. The commits after
``11633cc`` change no flow input: they add supply pins and the outline area
to the Liberty models, and the scrub test of the bench. The results are in
the section below, written when the views had been read back.

``make -j3 handoff`` ran from 03:50 to 04:04 UTC with ``make handoff-check``
after it, and both exited 0. The three models now carry the supply pins
``VDD`` and ``VSS`` at 0.63, 0.70 and 0.77 V, related rails on 2,680 pin and
bus groups and the outline area of 20,920.755 um2 (from each model's log)::

   input checks: 5320 raised to the derated margin, 0 kept, from 2660 port checks
   supply: VDD and VSS on 2680 pin and bus groups, outline area 20920.755 um2

The read-back tables at SS, TT and FF equal those of release-2 line by line:
the models equal the block at every input and are pessimistic at the
outputs by up to 40 ps for setup and 20 ps for hold at SS (25 and 15 ps at
FF). Without port drivers the host inputs read -0.2 ps of hold at FF on both
sides, as before. The GDS is the flow's final GDS, copied, and its fill was
not checked separately from sign-off's ``drc``.

Bench after the release
-----------------------

Commit ``32652a4`` extends ``+test=scrub`` so that the scrubber's pass and
cancel counts run past 65,535 and must hold at ``ffff``. ``make bench`` at
that commit passed (17 of 17 items, 46 s). The release run's own ``bench``
item ran the earlier test at ``11633cc``.

A second sign-off run on the release database (``release-3-head``), at
commit ``898e8bf`` with its own output folder, ran from 04:06:51 to 04:26:18
UTC and gave the same verdict with the new checks in the bench::

   SIGNOFF PASS northing_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal release-3's except the bench's simulation time (7.14 s)
and the coverage, which rose from 99.6% to 100% of lines and branches.
``.ci/run`` from a fresh clone of ``898e8bf`` with an empty ``HOME`` exited 0
in 1,500 s.

Open
----

The routed-database ECO still routes every signal net again (53 of its 58
minutes). The other open items are listed in the README.
