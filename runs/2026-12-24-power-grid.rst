Power grid
==========

The full sign-off run on ``eco-1`` failed static IR drop on both rails and
rule M6.W.2 of the DRC deck::

   fail drop/VDD: 9.7297 % (at most 2), 68.1 mV at u_buffer.u_queue.g_data[0].u_sram.u_macro (6.34, 16.08)
   fail drop/VSS: 2.8954 % (at most 2), 20.3 mV at u_log.u_entries.u_macro (64.492, 85.536)
   fail rule/M6.W.2: 164 of 'Max. vertical width of M6 : 640nm' at (40.26, 133.76) ...

Cause
-----

The segment currents that the analysis writes (``ir/VDD.current.csv``) show
the largest current, 15.9 mA, on the M9 strap at x = 16.96 um between the
feed point at y = 25 um and the M8 crossing at y = 30.8 um. No VDD M8 strap
ran under the feed point, so the whole current of the feed point ran 5 um
along a 1.6 um M9 strap (1.2 ohm, 19 mV) before it spread. The rest of the
drop lay in the thin mesh: with 0.8 um M8 straps every 10.8 um and 1.6 um M9
straps every 21.6 um for each net, each layer had 5.4 ohm a square for each
net, and the nine buffer SRAMs draw about 68 mA from the south-west quarter.
The analysis counts 5.25 mW for each SRAM from the workload, not the 3 mW of
the specification.

M6.W.2 came from the M5-to-M8 via stacks: pdngen sizes each intermediate
landing to the crossing, so the M6 landings were as tall as the 0.8 um M8
straps.

Fix
---

``flow/scripts/pdn.tcl``: M8 straps of 1.5 um, 5.0 um apart for each net and
VDD under every row of feed points; M9 straps of 2.0 um, 7.2 um apart for each
net, so that a strap of the right net passes under every feed column; M5
straps over the SRAMs 0.216 um wide instead of 0.12; at most four rows and
columns of cuts in each M5-to-M8 stack. The spacing of 1.0 um between M8 and
between M9 straps is rule M8.S.8 and M9.S.8 for long wide wires.

Method
------

Each candidate grid was built on a copy of the routed database of ``eco-1``
(supply wires and supply pins removed, ``pdngen`` with the candidate script),
and then judged with the analysis script that the sign-off command wrote for
that run (``ir/VDD.tcl``, ``ir/VSS.tcl``), with the same instance powers,
resistances and feed points, pointed at the copy. The copy is not a legal
layout, since the new via stacks are not checked against the signal wires;
the figures judge the grid only. The M6 landings were measured on the
generated via shapes.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6 landings over 640 nm
     - VDD drop
     - VSS drop
   * - eco-1 (0.8 um M8 / 10.8, 1.6 um M9 / 21.6, full stacks)
     - 164 markers (DRC)
     - 9.73% (68.1 mV)
     - 2.90%
   * - 1.5 um M8 / 5.0, 2.0 um M9 / 21.6, stacks of six rows
     - 0
     - 2.14%
     - not run
   * - the same, full stacks
     - 4,920
     - 1.91%
     - not run
   * - 1.5 um M8 / 5.0, 2.0 um M9 / 7.2, stacks of six rows
     - 0
     - 1.74%
     - 1.55%
   * - the same, stacks of three rows
     - 0
     - 1.99%
     - 1.83%
   * - the same, SRAM M5 straps 0.216 um, stacks of six rows
     - 0
     - 1.39%
     - 1.24%
   * - the same, SRAM M5 straps 0.312 um
     - 0
     - 1.38%
     - 1.23%
   * - the same, SRAM M5 straps 0.216 um every 1.08 um
     - 0
     - 1.25%
     - 1.12%
   * - **chosen:** SRAM M5 0.216 um every 2.16 um, stacks of four rows
     - 0
     - **1.44% (10.1 mV)**
     - **1.29% (9.0 mV)**

Stacks of four rows were chosen over six because each M6 landing blocks
horizontal M6 tracks across every M5 strap column, and the grid has four
times as many stacks as before. Wider or denser M5 over the SRAMs gained
little more and takes M5 tracks over the columns.

The worst point is still the SRAM ``g_data[0]``. The cells beside it see
6.4 mV, so about 6.4 mV of the 10.1 mV lie in the M8 and M9 mesh and about
3.7 mV in the SRAM's straps and stacks.

Not yet run
-----------

The grid has not yet been judged by a full sign-off run on a layout routed
with it, so ``ir`` and ``drc`` stay in ``signoff/pending``. The M8 and M9
spacing rules and the new via arrays are checked only by that run's DRC.
