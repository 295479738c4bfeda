=====================================
Northing-ECC integration manual
=====================================

``northing_ecc`` is a hardened ASAP7 block of about 48,500 cells and ten
SRAM macros, with its supply mesh on M8 and M9 and its signals on M1 to M7.
The chip places it as a macro and connects it to the
CXL transaction layer on the west, the DRAM controller on the east and the
register ring on the north. What the ports do is given in the Interface
specification. This manual gives what the chip needs beyond that: the views,
the outline and pins, the timing models and their limits, the supply
connection and the test ports.

This manual describes release 1.2. Every figure here is read from its final
database (flow variant ``r12``, run ``r12-3``, run record "Release 1.2
closing ECO (r12-3)"), from its sign-off run, or from the hand-over views and
their read-back built from both with ``make handoff`` and ``make
handoff-check``.
Figures of release 1.0 are given for comparison only and come from its
release run ``release-3`` (commit ``11633cc``, run record "Release run from a
clean checkout").

Release 1.2 is not signed off. Its sign-off run ends in SIGNOFF OPEN on
``goals`` alone: the block has 61,054 placed cells, 632,389 um of routed wire
and 72.8 mW at TT, against release 1.0's 57,512 cells, 584,967 um and
71.2 mW. Every other check passes. Timing is met at every corner, with a
setup slack of +46.2 ps at SS and hold slacks of +23.7, +14.0 and +6.2 ps at
SS, TT and FF, and the project's ``core_clk`` trunk report passes (latest
sink 335.7 ps at SS, 64.2 ps of skew). Release 1.0 is the last release that
passed sign-off.

Release 1.2 is the RTL of release 1.1 (release 1.0 with ``CONTROL[1]``, the
scrub log mask) with the scrub write-back wait repair, built again in full,
with a placement region for the error log and a closing ECO on the routed
database. The repair changes when a second
pending write-back is granted (Interface specification, Host writes) and no
port or register. Sign-off holds its outline, pins and pin order to those of release 1.0,
and its LEF abstract is the same as release 1.0's, so the pin tables and port
budgets below hold for all three releases. Its cells, clock tree, scan chains
and routing are new, so the timing models, test and supply figures below are
its own. ``make handoff-1.1`` and ``make handoff-check-1.1`` build the views
of release 1.1 and their read-back into ``build/handoff/eco1``, and ``make
handoff-1.0`` and ``make handoff-check-1.0`` those of release 1.0 into
``build/handoff/base``.

Views
=====

``make handoff`` writes the views into ``build/handoff/r12`` from the
final database and the parasitics that sign-off extracted from it. It fails
when those parasitics were extracted from another database. The views are
built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``northing_ecc.gds``
     - the layout as signed off, standard cells and fill included (the
       ``fakeregfile`` macros are empty cells, as in the platform)
   * - ``northing_ecc.lef``
     - abstract: outline, every signal pin with its layer and shape, ``VDD``
       and ``VSS`` pins on M8 and M9, obstructions over the whole outline on
       M1 to M7
   * - ``northing_ecc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the ports in ``func`` at SS, TT and FF
   * - ``northing_ecc.v``
     - final netlist, without physical-only cells
   * - ``northing_ecc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout. ASAP7 has one set of extraction rules,
       so the three files are the same extraction.
   * - ``northing_ecc_func.sdc``, ``northing_ecc_shift.sdc``
     - the block's constraints of each mode as signed off, with every
       reference register resolved. Times are in ps and capacitances in fF.

Outline and pins
================

The die is 122.796 x 170.370 um with its origin at the lower left corner,
and the core is inset by 2.16 um on every side. Every signal pin is a
rectangle on the die edge, 0.24 um deep.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - Edge
     - Layers
     - Pins
     - Order and span (um along the edge, from the lower or left corner)
   * - west
     - M4 541, M6 539
     - 1,080
     - ``s2m_rsp_`` 91.692 to 128.748, ``m2s_wr_`` 128.844 to 167.196
   * - east
     - M4 703, M6 702
     - 1,405
     - ``dram_rd_`` 3.228 to 82.044, ``dram_scrub_`` 84.156 to 88.144,
       ``dram_wr_`` 90.252 to 167.184
   * - north
     - M5 69, M7 69
     - 138
     - ``ring_clk`` and ``ring_rst_n`` at 49.5, ``ring_in_`` and
       ``ring_node_id`` 49.884 to 61.164, ``ring_out_`` 62.032 to 73.360,
       ``ref_clk`` 105.180, ``ref_rst_n`` 106.192
   * - south
     - M5 20, M7 20
     - 40
     - ``scan_in`` 55.452 to 59.344, ``core_clk`` 61.456 (M7),
       ``core_rst_n`` 62.652, ``scan_en`` 63.184, ``test_mode`` 63.660,
       ``scan_out`` 65.724 to 75.152

Pins on M4 and M6 are 0.240 x 0.024 and 0.240 x 0.032 um, and pins on M5 and
M7 are 0.024 x 0.240 and 0.032 x 0.240 um. The exact position of each pin is
in the LEF.

Clocks and resets
=================

The block has three clocks, ``core_clk``, ``ring_clk`` and ``ref_clk``, each
asynchronous to the others, and a reset for each. Their periods in each mode
are given in the Northing-ECC specification, section Clocks, resets and modes.
The lowest ``core_clk`` frequency, the minimum length of each reset and the
rules for their order and overlap are given in the Interface specification,
section Resets.

Each clock pin drives the block's own clock tree, so the chip delivers the
clock to the pin only. The latency from the pin to the registers is part of
the timing models.

Each reset is synchronized inside the block, so the chip may assert and
release it asynchronously. The models bound the paths from the reset pins to
their synchronizers with setup arcs, which are nominal delays without the
block's derates. The chip's reset tree needs only to reach all three pins
within the minimum lengths.

Port budgets and timing models
==============================

The port budgets are given in the Interface specification, section Ports.
They count from the mean clock arrival at the block's port registers, not from
the clock pin. At the chip, the time from the clock pin to that mean is the
reference arrival below. An input must be valid at the pin within its budget,
and an output is valid there by the period less its budget, both counted from
the clock's arrival at the pin plus the reference arrival.

.. list-table:: Reference arrivals, early and late, after the clock pin (``make handoff-check``, run ``r12-3``)
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - SS
     - FF
   * - ``core_clk``
     - 243.0, 286.4 ps
     - 166.7, 193.4 ps
   * - ``ring_clk``
     - 48.2, 59.1 ps
     - 33.9, 41.0 ps
   * - ``ref_clk``
     - 47.8, 55.5 ps
     - 36.5, 42.3 ps

Each is the arrival at the register nearest the mean at that corner, without
a driver on the clock pin.

The models are written by OpenSTA's ``write_timing_model``, one session a
corner with only that corner's Liberty and parasitics, in ``func`` without
the port drivers and port delays of the block's constraints. Each holds
setup and hold arcs from every clocked input to its clock, clock-to-output
arcs to every output, and the clock tree latency of each clock pin.
``scan_en`` and ``test_mode`` have no arcs, because they are held at 0 in
``func``. Each model also has the supply pins ``VDD`` and ``VSS`` as
``pg_pin`` groups at the corner's voltage (0.63, 0.70 and 0.77 V at SS, TT
and FF), every signal pin related to both, and the outline area.

The setup and hold arcs of the inputs already contain the block's derates
(5% on cells and nets, 10% on the SRAMs), because a chip's derates do not
reach check arcs. The clock-to-output arcs are nominal delays, to which the
chip applies its own derates, as for any cell. Apply no derate to check arcs
of the block.

``make handoff-check`` reads the LEF and each model into OpenROAD in a wrapper
that instantiates the block, times its ports at the budgets from the
reference arrivals above, with the block's uncertainties, derates and loads,
and compares the slacks with the block's own netlist and parasitics at the
same corner. It fails when the LEF or a model cannot be read, when the LEF and
the model disagree on a pin, or when an arc is missing. Both sides are timed
without port drivers. At TT the model is read and its arcs are checked, with
no comparison.

.. list-table:: Worst port slack in ps, model against block (``make handoff-check``, run ``r12-3``)
   :header-rows: 1
   :widths: 20 10 14 14 14 14 14

   * - Group
     - Check
     - SS block
     - SS model
     - FF block
     - FF model
     - largest difference
   * - ``host_in``
     - setup
     - 70.3
     - 70.3
     - 288.5
     - 288.5
     - 0.0
   * - ``host_in``
     - hold
     - 26.8
     - 26.8
     - 5.2
     - 5.2
     - 0.0
   * - ``host_out``
     - setup
     - 210.3
     - 168.3
     - 391.7
     - 366.1
     - 42.0
   * - ``host_out``
     - hold
     - 117.3
     - 97.2
     - 56.8
     - 42.7
     - 20.1
   * - ``dram_in``
     - setup
     - 60.3
     - 60.3
     - 256.1
     - 256.1
     - 0.0
   * - ``dram_in``
     - hold
     - 26.3
     - 26.3
     - 5.7
     - 5.7
     - 0.0
   * - ``dram_out``
     - setup
     - 125.4
     - 85.0
     - 294.4
     - 279.7
     - 40.4
   * - ``dram_out``
     - hold
     - 109.5
     - 86.8
     - 50.0
     - 34.7
     - 22.7
   * - ``ring_in``
     - setup
     - 5382.3
     - 5382.3
     - 5669.1
     - 5669.1
     - 0.0
   * - ``ring_in``
     - hold
     - 24.8
     - 24.8
     - 10.5
     - 10.5
     - 0.0
   * - ``ring_out``
     - setup
     - 5780.0
     - 5769.8
     - 5877.7
     - 5871.3
     - 10.2
   * - ``ring_out``
     - hold
     - 125.4
     - 123.0
     - 57.1
     - 53.3
     - 3.8
   * - ``core_scan_in``
     - setup
     - 378.7
     - 378.7
     - 528.6
     - 528.6
     - 0.0
   * - ``core_scan_in``
     - hold
     - 19.2
     - 19.2
     - 5.9
     - 5.9
     - 0.0
   * - ``core_scan_out``
     - setup
     - 325.8
     - 282.7
     - 473.0
     - 446.7
     - 43.1
   * - ``core_scan_out``
     - hold
     - 169.7
     - 145.5
     - 68.1
     - 51.9
     - 24.2
   * - ``ring_scan_in``
     - setup
     - 5811.0
     - 5811.0
     - 5880.3
     - 5880.3
     - 0.0
   * - ``ring_scan_in``
     - hold
     - 80.5
     - 80.5
     - 39.6
     - 39.6
     - 0.0
   * - ``ring_scan_out``
     - setup
     - 5667.0
     - 5656.3
     - 5808.4
     - 5801.6
     - 10.7
   * - ``ring_scan_out``
     - hold
     - 252.4
     - 254.1
     - 132.1
     - 131.4
     - 1.7
   * - ``ref_scan_in``
     - setup
     - 35794.5
     - 35794.5
     - 35865.6
     - 35865.6
     - 0.0
   * - ``ref_scan_in``
     - hold
     - 101.8
     - 101.8
     - 55.4
     - 55.4
     - 0.0
   * - ``ref_scan_out``
     - setup
     - 35624.9
     - 35617.6
     - 35789.1
     - 35783.5
     - 7.3
   * - ``ref_scan_out``
     - hold
     - 291.4
     - 296.6
     - 146.6
     - 147.1
     - 5.2
   * - ``resets_in``
     - setup
     - 515.0
     - 573.1
     - 701.7
     - 741.4
     - 58.1

At the inputs the model gives the block's own slack. At the outputs it is
pessimistic by up to 45 ps for setup and 26 ps for hold, because
flat timing credits the clock path that the launching register shares with
the reference register, and a model has no such path. A miss at an output
within that amount is to be judged by flat timing with the block's netlist
and parasitics. The resets are bounded to one ``core_clk`` cycle in the
block's constraints, which the model cannot express, so their row is given
for reference only.

Without port drivers the functional inputs' hold slacks at FF are +5.2 to
+10.5 ps on both sides (``host_in``, ``dram_in`` and ``ring_in`` above). The
chip must give every input at least the hold that the FF model requires.

DRAM controller
===============

The DRAM controller must meet every item of the Interface specification,
section Integration requirements. The items that concern the chip's wiring
and reset rather than the controller's own logic are these.

* The controller's credit counter is reset by the same ``core_rst_n`` that
  the block receives, so both start from the state given in the Interface
  specification, section Read returns, responses and credits.
* The controller's read path is reset or flushed by that ``core_rst_n`` as
  well, so that no read issued before a core reset returns after it.
* Write ordering is taken from the ``dram_wr_`` handshake, because the block
  has no write completion output. The transaction layer and the controller
  share that transfer, and the order between ``dram_scrub_`` and ``dram_wr_``
  transfers of one line is the controller's, as given in the Interface
  specification, section Outcomes where requests meet.

Test
====

In functional operation the chip ties ``scan_en`` and ``test_mode`` to 0. In
``shift`` every clock runs at 100 MHz and both are held at 1. The chains were
stitched after placement, so their flops follow placement and their lengths
are read from the database.

.. list-table:: Scan chains of ``r12-3``, shifted by ``scripts/scan_shift_sim.py``
   :header-rows: 1
   :widths: 20 16 16 48

   * - Chains
     - Clock
     - Flops
     - Inversion from ``scan_in`` to ``scan_out``
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13 to 15
     - ``core_clk``
     - 817 each
     - inverted
   * - 0, 3, 6, 9, 12
     - ``core_clk``
     - 816 each
     - none
   * - 16
     - ``ring_clk``
     - 117
     - inverted
   * - 17
     - ``ref_clk``
     - 10
     - none

Every scan flop is an ``SDFHx1``, whose only output is ``QN``, so each flop
inverts the chain and a chain of odd length inverts the pattern. No chain has
a lockup latch, because every chain stays on one clock. A full load of the
core chains takes 817 shift cycles.

The chains were stitched again for release 1.2, so test patterns of the
earlier releases do not apply to it. In release 1.0 the chains of 817 flops
are 3, 7, 11 and 15, and release 1.1 adds its register to chain 11, which
then has 818 flops and does not invert.

Supply
======

The block has one supply, ``VDD`` and ``VSS``, at the ASAP7 nominal voltage.
Every strap on M8 and M9 is a pin in the LEF. The grid of
``flow/scripts/pdn.tcl`` since the power-grid redesign has these straps (die
coordinates, strap centres).

.. list-table:: Supply mesh
   :header-rows: 1
   :widths: 10 14 16 60

   * - Layer
     - Width
     - Pitch of a net
     - Positions
   * - M9
     - 2.0 um
     - 7.2 um
     - vertical, full height. ``VSS`` at x = 6.16 + 7.2k um, ``VDD`` at
       x = 9.76 + 7.2k um
   * - M8
     - 1.5 um
     - 5.0 um
     - horizontal, ``VSS`` at y = 7.5 + 5k um, ``VDD`` at y = 10 + 5k um

The chip feeds the block through its M9 straps. The IR-drop analysis takes
the chip grid's bumps as ideal sources 40 um apart along every third M9 strap
of each net (``VSS`` at x = 6.16 + 21.6k um, ``VDD`` at x = 16.96 + 21.6k um,
y = 25, 65, 105 and 145 um), 20 points on ``VDD`` and 24 on ``VSS``
(``[power]`` in ``signoff/northing_ecc_common.toml``, shared by every
release). A ``VDD`` M8 strap lies under every row of feed points. With that
feed the sign-off analysis of ``r12-3`` gave 1.46% on ``VDD`` (10.2 mV, at a
buffer SRAM) and 1.32% on ``VSS`` (9.2 mV, at another buffer SRAM) against 2%
(1.44% and 1.29% in release 1.0). A chip feed sparser than 40 um would add to the drop.
The specification counts 3 mW for each of the ten SRAMs. Sign-off's power
analysis of ``r12-3`` gave 72.8 mW for the whole block at TT in the full-load
window of the testbench (71.2 mW in release 1.0), and the drop analysis uses
that workload. Both figures are estimates, because the SRAMs' power comes
from their typical-only model. In the idle window of the same testbench the
project's power check gives 10.41% of the full-load power, against a limit
of 15%.

Typical-only SRAM model
=======================

The platform's ``fakeregfile`` macros have a typical Liberty view only, which
every corner reads, with a derate of 10% on their delays in place of a corner.
What rests on that view is therefore an estimate at SS and FF:

* the SS and FF arcs of ``s2m_rsp_ready``, which drives the read enable and
  address of the nine buffer SRAMs through logic,
* the block's internal paths through the SRAMs, on which the models' slacks
  and sign-off's rest,
* the SRAMs' share of the block's power and of its IR drop.
