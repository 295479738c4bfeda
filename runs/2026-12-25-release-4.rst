Release run of both configurations from a clean checkout (release-4)
====================================================================

A fresh clone at commit ``30fa89b``, with ``build`` linked to an empty folder
on a newly started machine, ran ``make signoff SIGNOFF_FLAGS=--release`` once,
from 16:41:04 to 19:25:57 UTC (2 h 45 min), without a stop and without a
change to the checkout. The sign-off command was version 1.6d. The target
built release 1.0 to GDS, the release 1.1 ECO on that database, signed off
both configurations with the release bars and ran the project checks on both
databases. It exited non-zero, because the release bars do not accept the
open ``tool:`` row of ``northing_ecc_eco1``::

   signoff: command 0, own checks 0; ECO command 2, ECO own checks 0
   signoff: failed

Stages
------

Times from the flow's logs and the output folders' time stamps; four threads
up to the clock tree and eight for routing, as in release-3. This machine
routed faster than the one of release-3 (detailed route 41 against 65
minutes); the results are the same (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis
     - 1.5
     - 48,960 cells
   * - floorplan and grid
     - 1.5
     - core 118.476 x 166.050 um
   * - placement, with its report
     - 8
     - 54.08% utilization
   * - clock tree and repair
     - 3.5
     -
   * - global route and repair
     - 6
     - overflow 0
   * - detailed route
     - 41
     - 6 markers, peak memory 23.6 GB
   * - release 1.0 ECO stage: extraction, repair, detailed route of every net
     - 46 (41.5 in the router)
     - 0 markers, peak memory 25.6 GB
   * - threshold swap, final (fill, report, GDS)
     - 4.5
     -
   * - release 1.1 ECO: edit, route of the changed nets, extraction, timing and swaps,
       resynthesis of the patched RTL, final with GDS
     - 15 (9 in the router)
     - 36 nets lost their wires; router passes 9 then 0 markers, peak 11.8 GB;
       no DRT-1231
   * - ``signoff run signoff/northing_ecc.toml --release``
     - 11
     - SIGNOFF PASS
   * - project checks, release 1.0
     - 8
     - every check passes
   * - ``signoff run signoff/northing_ecc_eco1.toml --release``
     - 11
     - SIGNOFF FAIL: ``equiv`` (the ``tool:`` row)
   * - project checks, release 1.1
     - 9
     - every check passes, the equivalence stand-in included

The verdict lines::

   SIGNOFF PASS northing_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL northing_ecc_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The ``equiv`` line of the second run::

   ERROR equiv        5 of 6 items passed, 153 s
           error registers: 1 of 13222 registers' next states are undecided: u_write.w2_line[518] [open: tool: ...]

Version 1.6d of the command runs the same proof as before (``&fraig -x -C
50000; &sat -a -z -C 50000`` in its ``abc.log.cmd``) and leaves the same
register undecided, so the ``tool:`` row stands after this retry. A run of
``equiv`` alone on the same database, from a configuration that includes
``signoff/northing_ecc_eco1.toml`` and sets ``patience = 16``, printed the same
ABC command line (still ``-C 50000``) and the same undecided register. Without
``--release`` the same run gives SIGNOFF OPEN (run ``eco1-tool``); with it, an
open row fails. The stand-in check printed::

   miter: 15109 inputs, 13169 outputs, 205 AND nodes, 1 live
   open point: registers u_write.w2_line[518]
   SAT at 1000000 conflicts: every output constant 0
   BDD: 1 live outputs constant 0
   equiv_rest_check: pass

Both ``record`` checks passed (21 of 21 items each).

Repeatability
-------------

Each of the 19 figures that ``runs/signoff.csv`` records for each
configuration equals the recorded value at that file's precision (compared
from both ``report.json`` files): for release 1.0 setup +13.571 ps, hold
+3.991 ps, power 71.163 mW, wire length 584,967 um, 56,924 timed endpoints;
for release 1.1 setup +6.387 ps, hold +4.0 ps, wire length 585,295 um. The
frozen figures of release 1.1 are those of run eco1: 7 cells added, 0
removed, 0 moved, 3 resized, 91 nets routed again. The project checks
printed the same figures: core_clk insertion 263.2 to 326.7 ps at SS with
63.5 ps of skew and regions within 45.2 ps on both databases, idle against
full load 12.23% and 12.24%, SLVT share 9.3% (5,366 of 57,512 and 5,370 of
57,519), 18 of 18 chains shifted, chain 11 at 818 flops on the ECO database,
and the four-state reset check passed on both netlists. ``scripts/layout_png.py`` on
the two final databases drew files equal byte for byte to
``runs/release.png`` and ``runs/eco1.png``. The earlier databases are not on
this machine, so the databases themselves were not compared.

Hand-off views
--------------

In the same checkout after the run, ``make -j3 handoff`` and ``make
handoff-check`` (release 1.1, from the ECO database) ran from 19:27 to 19:34
UTC, and ``make -j3 handoff-1.0`` and ``make handoff-check-1.0`` from 19:34
to 19:41; all four exited 0. Each of the six models carries 5,320 input
checks raised to the derated margin, the supply pins on 2,680 pin and bus
groups and the outline area of 20,920.755 um2. In the read-back at SS and FF
the two releases' block and model slacks differ by at most 1.9 ps on each of
the 25 port groups; the models equal the block at every input and are
pessimistic at the outputs by up to 40.5 ps for setup and 20.4 ps for hold
at SS (release 1.0: 40.1 and 20.0 ps), and the host inputs read -0.2 ps of hold at FF without port drivers,
as in release-3. At TT the read-back only confirms that every group is
timed.

CI
--

``.ci/run`` from a fresh clone of commit ``8d01616`` with an empty HOME, on
this machine, exited 0 in 903 s: function checks of both configurations
(SIGNOFF PARTIAL, 5 of 5 each), the flow through placement with
``signoff run --early``, the placement fault test (28 of 28 cases as
expected) and the equivalence stand-in's fault test (13 of 13).

Open
----

- ``northing_ecc_eco1:equiv:registers`` stays a ``tool:`` row: the release
  bars fail on it, so release 1.1 is not signed off and ``make signoff
  SIGNOFF_FLAGS=--release`` exits non-zero.
- The other open items are listed in the README.
