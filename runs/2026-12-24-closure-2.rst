Closure, second round: routed t4, the ECO stage and the release run
===================================================================

Variant ``t4`` (commit ``abd3bf2`` scripts, 48,970 cells) was routed in
detail, and the routed-database ECO stage was rebuilt on parasitics
extracted from the routed wires. Paths, power and IR drop through the SRAMs
rest on their typical-only Liberty and are estimates.

Detailed route of t4 (route-7)
------------------------------

Global route with repair and detailed route on 8 threads, 9 and 67 minutes,
24.5 GB at the peak (``5_2_route.log``)::

   [INFO DRT-0199]   Number of violations = 6.
   Viol/Layer          M5     M7
   Rect Only            3      3
   Total wire length = 585134 um.

The six markers lie on the ``core_clk`` pin net at double width, as on
``t2``, and the ECO stage routes that net at the default width. Timing of
the routed database, read by the ECO stage on its own extraction (both
corners, the sign-off SDC)::

   worst slack max -3.2431
   worst slack min -3.8245

against -16.1 ps and -21.7 ps on ``eco-1``. The four setup endpoints lie in
the log (``u_log.write_pointer``), the hold endpoints on W1 data inputs.

Trunk report on the routed database
-----------------------------------

``scripts/trunk_report.py`` on ``5_route_pre_eco.odb`` of ``t4`` with the
ECO stage's SPEF at every corner (``build/trunk/t4_route.txt``), SS with the
SDC's late derate:

.. list-table::
   :header-rows: 1

   * - Region
     - eco-1, routed (ps, max / skew)
     - route-7, routed (ps, max / skew)
   * - write
     - 324 or less / 23.1
     - 290.1 / 27.4
   * - read
     - 324 or less / 33.4
     - 326.9 / 45.7
   * - buffer (18 SRAM pins)
     - 365.6 / 99.1
     - 308.6 / 31.4
   * - scrubber
     - 324 or less / 31.5
     - 308.2 / 22.7
   * - log (2 SRAM pins)
     - 324 or less / 25.3
     - 300.8 / 32.6
   * - always-on
     - 324 or less / 29.2
     - 310.1 / 38.2
   * - core_clk
     - 365.6 / 108.5
     - 326.9 / 64.3

Every region meets 350 ps and 80 ps at SS in func and shift. The buffer
SRAMs, which set both misses of ``eco-1``, now sit at 277 to 309 ps behind
their channel buffers. The latest sink is a register of R4
(``u_read.r4_data[133]``). At FF core_clk spans 172.3 to 220.2 ps, at TT
203.1 to 257.1 ps. ring_clk reaches its 123 registers at 73.7 to 81.8 ps and
ref_clk its 12 at 76.0 to 80.0 ps (SS).

The crash of the second ECO round, reduced
------------------------------------------

The second round (``eco-2``, run record "First full sign-off run") broke
3,651 nets in the detailed router, most of which it had not changed
(``dram_rd_data[95]`` was the last). Two reductions, on the ``eco-1``
database of ``t2`` and without the router:

- The round's own edits replayed up to the router, with each net's pins
  listed before and after: 36 nets kept their wires although their pins
  changed (the 36 scan port buffers), and none of the nets the router
  reported was among them. ``dram_rd_data[95]`` had the same two pins
  before and after.
- ``read_db``, then ``extract_parasitics`` and nothing else: 60,245 of the
  60,292 signal nets came out with other wire data (net ``_00000_`` went
  from 47 shapes in 103 entries to 9 shapes in 50). OpenROAD's extraction
  re-encodes the wires it reads (``orderWires``), and the router then found
  zero-length segments (``Error2: bp.y() >= ep.y()``) and broken nets.

The round had extracted in the session that later routed. The smallest case
that shows the crash is three commands on the unchanged ``eco-1`` database,
with no repair at all::

   load_design 5_route_pre_eco.odb 5_route.sdc
   extract_parasitics -ext_model_file $::env(RCX_RULES)
   detailed_route

It printed the same first marker as the second round, at the same point,
then 2,103 ``checkConnectivity break`` messages, and stopped with a
segmentation fault in its first pass after about 25 minutes::

   Error2: bp.y() >= ep.y()( 41625 163503 ) ( 41625 163503 )
   Segmentation fault      /usr/local/bin/openroad -exit -no_init -threads 8 ... crash_min.tcl
   make: *** [Makefile:839: run] Error 139

The fault is the tool's (the extraction rewrites routed wires, a known open
OpenROAD issue), and the flow avoids it: the ECO stage extracts in a session
of its own (``flow/scripts/eco_extract.tcl``), which writes only a SPEF, and
the repair session reads it for both corners. No sign-off item depends on
it, so it is not a pending row.

ECO on t4 (eco-3, stopped)
--------------------------

The repair session on the SPEF read the same figures as the sign-off
command on ``eco-1`` to within 0.4 ps (-16.24 and -22.02 ps against -16.13
and -21.67), so its margins are 5 ps of setup and 4 ps of hold (Sizes and
margins). On the routed ``t4``::

   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 10 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   eco: 136 nets routed again

The detailed router kept the wires of every other net. It found 746
markers after its first pass, 387 after the second, and stopped in the
third::

   [ERROR DRT-1231] Pin u_write.u_fifo.head_entry\[269\]$_DFF_P_/D does not have access point

That pin's net was not one of the 136. Its first pass also showed 248 M1
spacing markers, which point at pin access beside the new cells. Three
passes took 44 minutes, about as long as routing every net, so the stage now
destroys every signal wire after the repairs and routes all nets from their
global routes; only the nets that the repairs changed get new global routes.
This does not meet the aim of keeping every untouched net's wires, and the
cause of DRT-1231 beside the new cells was not found in this round.
