Release 1.1 ECO: CONTROL[1] on the release 1.0 database (eco1)
================================================================

Release 1.1 adds ``CONTROL[1]``, the scrub log mask, as a functional ECO on
the signed-off release 1.0 final database. The RTL and testbench change is
``eco/control_scrub_log_mask.patch``, applied to a copy under ``build/eco1``.
The layout change is the flow variant ``eco1`` (``eco/eco.mk``): hand edits
by name, legalization of the new cells with every release 1.0 cell locked, an
incremental global route and a detailed route of the changed nets, extraction
in a session of its own, threshold swaps on the changed paths, fill and GDS.
The resynthesized patched RTL (``eco1/1_2_yosys.v``) is only the reference of
the equivalence check.

The figures below are from the final ``eco1`` run at commit ``5485701``,
started from the release-3 final database in a build folder kept between
sessions.

The change
----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Place (um), beside
   * - ``u_regs.scrub_log_mask$_SDFFE_PP0P_`` (SDFHx1, RVT)
     - the register, on the leaf clock net and scan enable of ``CONTROL[0]``,
       next after it in chain 11
     - 73.008, 59.670, beside ``CONTROL[0]`` (72.306, 58.590)
   * - ``eco1_scrub_log_mask_inv`` (INVx2)
     - true output of the register
     - 72.792, 58.860, beside the register
   * - ``eco1_scrub_log_mask_next`` (OA211x2)
     - next state: reset, write enable of ``CONTROL``, write data or hold
     - 72.846, 97.470, beside the next-state gate of ``CONTROL[0]``
   * - ``eco1_scrub_log_mask_load`` (NAND2x1)
     - write data bit 1 with the write enable
     - 76.140, 112.860, beside the nearest load of write data bit 1
   * - ``eco1_control_read`` (AND5x1)
     - a read of ``CONTROL`` in the execute state
     - 72.576, 127.170, beside ``access_rdata[1]``
   * - ``eco1_control_read_data`` (AO21x1)
     - the mask ORed into read data bit 1, which is 0 for ``CONTROL`` in 1.0
     - 72.252, 127.170, beside ``access_rdata[1]``
   * - ``eco1_log_scrub_mask`` (AO31x2)
     - the store decision forced off for a corrected scrub line under the
       mask (its inverted form ORed with mask, scrub bit and class bit 0)
     - 72.522, 99.360, beside the load of the store decision nearest its
       old driver

Every anchor is found from a register name and checked against the cell it
should be (for example, the store decision must be an OA33 feeding the
``u_log.push`` NOR through buffers), so that the script stops rather than
patch the wrong net. The layout picture ``runs/eco1.png`` marks the new cells
with red squares.

Routing
-------

36 nets lost their wires: 22 whose pins changed, and 14 whose wires crossed a
new cell on M1 or M2 (the scan flop has M2 shapes). Only those got new global
routes. The detailed router then kept every other wire::

   [INFO DRT-0199]   Number of violations = 243.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

Four passes took 9 minutes at eight threads, with a peak of 11.9 GB, and the
route stage 13 minutes with pin access. Every pass still visits the whole die.
For the route, the spacing of each non-default rule (the clock nets' double
spacing, 210 layer rules) is set to its layer's own, and it is put back after
the route; the rules stay on their nets. With the rules as they are, the
first pass read 554 markers all over the die, 183 of them M1 spacing between
clock nets and the rails, and the second pass ripped up 53 untouched nets to
clear them, while sign-off's checker (which holds those nets to the LEF's
spacing) finds none on the release 1.0 wires. No DRT-1231 was seen in any
attempt, so the retry that routes the named nets again was never used.

Timing
------

The flow's own extraction read the store decision path, the last setup path
of release 1.0, at -29.3 ps after the route (write pointer bit 4). Four
threshold swaps to SLVT on that path (two buffers, the AOI211 and the new
AO31) brought it to +6.4 ps. No register is swapped, because a faster
clock-to-output takes hold slack from every path that it launches. Hold
(2.8 ps in the flow's estimate) and slew did not change. The swaps keep
footprints and pins, so no wire changed after the route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-3)
     - Release 1.1 (eco1)
   * - setup, SS, func
     - +13.6 ps
     - +6.4 ps
   * - hold, FF
     - +4.0 ps
     - +4.0 ps
   * - worst slew
     - 268.4 ps
     - 264.9 ps at SS, 268.4 ps at FF
   * - frozen: cells added, removed, moved, resized
     - 
     - 7 added, 0 removed, 0 moved, 3 resized (threshold swaps)
   * - nets routed again (sign-off's ``nets_rerouted``)
     - every signal net (release 1.0 ECO stage)
     - 91: the 36 that lost their wires and 55 that the router ripped up beside them
   * - time of the ECO, edit to GDS
     - 58 min (release 1.0 ECO stage, 53 in the router)
     - 23 min (2 edit, 13 route, 3 extraction, timing and swaps, 5 final with GDS)

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - fill put back before the detailed route
     - 554 markers after the first pass; stopped by hand to free memory for
       the release 1.0 rebuild
   * - 2
     - fill after the route, four threads
     - the same 554 markers (fill was not the cause); stopped, since two
       detailed routers do not fit in 47 GB
   * - 3
     - two passes (end iteration 1), eight threads
     - 326 router markers left; sign-off's routing check found 33 real
       violations, every one beside a new cell or on a changed net (shorts to
       the scan flop's M2 shapes, spacing to rails), and 75 nets rerouted.
       The store decision read -55.4 ps with the AO31 at the middle of its
       loads, and the write-data net 329.9 ps of slew
   * - 4
     - non-default rules off for the route, nets crossing new cells rerouted,
       AO31 beside the nearest load
     - 0 markers after four passes; setup -30.3 ps, and swaps that included
       two registers reached +15.5 ps but took hold to -0.5 ps (rejected)
   * - 5
     - write-data gate beside write data bit 1, 92 um north
     - 0 markers; setup +8.2 ps after eight swaps, but the write enable of
       ``CONTROL`` now reached 92 um north and read 343 ps of slew
   * - 6
     - next-state gate beside that of ``CONTROL[0]``, write-data gate beside
       the nearest load of write data bit 1, rules taken off the nets for the
       route
     - 0 markers after four passes (17 min, 23 GB), +6.4 ps after four
       swaps, no slew over 300 ps. Sign-off: SIGNOFF FAIL on ``equiv`` (one
       register undecided) and on ``nets_rerouted`` (112 against 100): the
       76 nets with a rule were written back without it, and the clock trunk
       at half its width (M2 and M3 18 nm, not 36)
   * - 7 (final)
     - the rules stay on their nets, and only their spacing is set to the
       layer's for the route
     - 0 markers after four passes (9 min, 11.9 GB); the same +6.4 ps after
       the same four swaps

Checks
------

``signoff run signoff/northing_ecc_eco1.toml --record`` on the final ECO
database::

   SIGNOFF FAIL northing_ecc_eco1 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proved 13,221 of 13,222 next states, every output and every macro
input against the resynthesized patched RTL, and left one undecided::

   undecided registers u_write.w2_line[518]

That register is a check symbol of the write encoder, which the ECO does not
touch. ABC mapped the unchanged logic of the patched RTL differently (48,482
cells against 48,960), and the proof of that XOR cone ran out of conflicts;
between release 1.0's own netlists it is proved. ``rtl`` proves 13,062 of
13,222 registers of the same netlist against the patched RTL and passes the
rest, this one among them, on 64 random runs of 20,000 cycles. The row stands
in ``signoff/pending``. A second run of the same database with that row gave::

   SIGNOFF OPEN northing_ecc_eco1 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

and its record check compared 21 of 21 figures with ``runs/signoff.csv``.

The undecided register
~~~~~~~~~~~~~~~~~~~~~~

The check's command line (``equiv/abc.log.cmd``) runs ABC as
``&fraig -x -C 50000; &sat -a -z -C 50000`` on one miter of every point. A
run with ``patience = 4`` (``--only equiv``, 1 min 48 s) wrote the same
command line, so the conflict limit is fixed. The miter that the check leaves
after its own proof (``equiv/abc.rest.aig``) has 15,109 inputs, 13,169
outputs and 205 AND nodes in 18 levels, with one output not constant. On that
file, ABC's ``&sat`` proved every output constant 0 in 2.1 s at 200,000
conflicts and in 1.4 s at 1,000,000, and a BDD of the live output
(``collapse``) was constant 0 in 0.8 s. The two netlists agree on that
register, and the open item is the check's fixed limit on a parity cone whose
two sides are grouped differently.

The remapping comes from the change itself. Release 1.0's RTL, synthesized
again from two other folders, gave release 1.0's netlist line for line apart
from the source paths in its attributes (48,960 cells), while the patched RTL
gave 48,482 cells from the project's own ``rtl`` folder as from
``build/eco1/source``. ABC maps the flattened design in one pass, so a
change in the log and the registers can remap logic far from it. The row in ``signoff/pending`` is therefore
a ``tool:`` row, and ``scripts/equiv_rest_check.py`` stands in for it: after
each sign-off of the ECO it reads that miter, the open points and the
counterexamples, requires every open point to be undecided (never a
difference) with one live output each, and proves each live output constant 0
by SAT at 1,000,000 conflicts and by BDD. ``tests/equiv_rest_check_faults.py``
runs it on 13 small cases (parity trees in opposite orders, equal and
unequal, each prover alone, a difference line, counts that disagree, a
counterexample, a missing or unreadable miter, an output constant 1), and
each bad case fails.

With the ``tool:`` row, a sign-off of the same database at commit
``598f84c`` (run ``eco1-tool``) gave::

   SIGNOFF OPEN northing_ecc_eco1 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

with ``record`` at 21 of 21, and ``equiv_rest_check.py`` passed on its
``equiv`` folder.

Spacing to the clock wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the ECO route relaxed every non-default rule to its layer's spacing,
and sign-off's deck holds nets to the LEF's spacing only, the approach of the
rerouted nets to the ruled clock wires was measured afterwards with
``make eco-ndr-spacing`` (``scripts/ndr_spacing.py`` on the release-4
databases, 15 s). It compares the wires of all 58,805 signal nets of the two
final databases::

   signal nets compared 58805; wires differ on 114: 31 rerouted, 7 new, 0 unwired, 0 removed, 53 rule, 23 via_rule
   wires differ on 91 nets when vias are compared without their rule

The 91 nets that ``frozen`` counts are the 38 whose shapes changed and 53
ruled clock nets whose shapes are unchanged but whose M1 and M2 pin-access
segments are written with the clock rule in release 1.1 and as ``TAPER`` in
release 1.0. Only the 38 were measured, against every one of the 76 ruled
clock nets (twice the LEF spacing on each layer):

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Clock net
     - Distance (um)
     - Rule (um)
     - LEF (um)
   * - ``u_regs.scrub_log_mask_n`` (new)
     - M5
     - ``clk_always697_gates699``
     - 0.024
     - 0.048
     - 0.024
   * - ``_00369_``
     - M3
     - ``clknet_0_clk_always697_registers698``
     - 0.126
     - 0.036
     - 0.018

One net, ``u_regs.scrub_log_mask_n``, runs at the LEF spacing beside the
always-on gate branch's M4 to M6 via stack at (78.42, 73.11) um, half the
rule's spacing, for about 0.05 um. Every other changed net keeps at least
0.126 um. The measurement covers wire segments and via metal on the same
layer, edge to edge. It does not cover pins, cell shapes, cut layers or
parallel-run and end-of-line rules, and timing and parasitics of that spot
were not examined. Release 1.1 is not rebuilt for it; release 1.2 routes
with every rule in force.

Other checks
~~~~~~~~~~~~

``frozen`` kept ports, pins, pin order, outline and
placement, and the goals passed: 7 cells added (at most 7), none removed or
moved, 91 nets rerouted (at most 100). Setup +6.4 ps at SS in func (+13.6 ps
in release 1.0, the difference being the AO31 on the store decision), hold
+4.0 ps at FF, routing, DRC, LVS, drop (1.44% and 1.29%) and power (71.2 mW)
as in release 1.0. The record check wrote 19 figures of ``northing_ecc_eco1``
to ``runs/signoff.csv``.

Project checks on the ECO database (``make signoff-scripts-eco``), all
passing: placement and floorplan with chain 11 at 818 flops and every other
chain as in release 1.0; SLVT 9.3% (5,370 of 57,519); core_clk 263.2 to
326.7 ps at SS, skew 63.5 ps, regions within 45.2 ps, as in release 1.0;
idle power 12.24% of full load; 18 of 18 chains shifted, chain 11 in 818
cycles without inversion; four-state reset on the resynthesized patched
netlist. ``make handoff`` and ``make handoff-check`` built and read back the
release 1.1 views; every port's model and block slack is within 2 ps of
release 1.0's, and the host inputs read -0.2 ps of hold at FF without port
drivers, as before.

What was not checked or stays open:

- ``CONTROL[1]`` puts the chain of ``CONTROL[0]`` (chain 11) at 818 flops
  against 816 to 817 for the other core_clk chains. The placement check holds
  the ECO database to the start database's chains, with only the new
  register added, in place of the balance rule.
- The window in which a ``CONTROL`` write takes effect is specified from the
  accepting ring edge to the reply edge, about 40 core_clk cycles at 1.0 GHz,
  while the design changes the bit 4 to 10 cycles after acceptance. The bench
  accepts any switch point in the window, so a later change would pass.
- A masked corrected scrub line still counts in its device counter, so the
  first corrected host line on that device is counted but not logged until
  the counter is cleared. This is the specified behaviour, and it limits how
  much log room the mask saves for host entries.
- No mutant of the three draws falls on the new logic. Eight hand-made broken
  copies of the patched RTL (mask ignored, mask on host lines, masked lines
  counted as dropped, bit not reset, decision 48 cycles late, a change of
  the bit stopping the scrubber, bit not readable, decisions out of order)
  each failed the bench; they are not kept in the repository.

CI (``.ci/run``) from a fresh clone of commit ``9e122a2`` with an empty HOME
exited 0 in 1,753 s, with the bench, coverage and mutants of both
configurations and the placement fault test (28 of 28 cases).
CI from a fresh clone of commit ``30fa89b`` with an empty HOME exited 0 in
1,605 s, with the same steps and the stand-in check's fault test (13 of 13
cases as expected).
