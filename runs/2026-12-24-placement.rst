Placement on the designed floorplan
===================================

Three placements of ``northing_ecc`` ran through ``make place``: ORFS
synthesis, the core sized from the synthesized cells at 54%, the macro and pin
scripts, the power grid, the scan-flop swap, global placement with chain
stitching, repair, detailed placement and a global route for the overflow
figure (``flow/scripts/place_report.tcl``). Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 30 ps uncertainty and ideal clocks, after
global route. The SRAMs have a typical view only, so paths through them are
estimates. Each run used 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - RANKS
     - synthesized cells
     - core (um)
     - WNS / TNS (ps)
     - worst hold (ps, ideal clocks)
     - overflow
   * - place-1
     - ``64f54ad``
     - 5
     - 47,438
     - 116.748 x 163.620
     - -48.77 / -2,146.1
     - -6.05
     - 0
   * - place-2
     - ``7944bdb``
     - 5
     - 44,484
     - not recorded
     - +34.84 / 0
     - -5.64
     - 0
   * - place-3
     - ``74ab31f``
     - 7
     - 49,032
     - 118.530 x 166.050
     - +40.14 / 0
     - -9.03
     - 0

place-1: the ready path
-----------------------

Every setup miss of place-1 started at ``s2m_rsp_ready``::

    400.0  400.0 ^ input external delay
     37.0  437.0 ^ s2m_rsp_ready (in)
     58.2  495.2 ^ input2011/Y (BUFx2_ASAP7_75t_L)
     50.1  545.3 v _62248_/Y (NOR2x1_ASAP7_75t_R)
     98.3  643.6 v _62249_/Y (AO21x2_ASAP7_75t_R)
    102.8  746.4 v place7436/Y (BUFx6f_ASAP7_75t_L)
     38.8  785.2 v place7429/Y (BUFx24_ASAP7_75t_L)     86 loads
    198.9  984.2 v _62575_/Y (AO21x1_ASAP7_75t_R)
           984.3 v u_buffer.s2m_rsp_data[418]$_DFFE_PP_/D
    -48.8  slack (VIOLATED)

The port's ready selected the hold muxes of both output-stage entries, 1,058
bits, so it fanned out through a buffer tree whose far end slewed at about
400 ps. Commit ``7944bdb`` gave each entry a leaf clock gate under
``clk_buffer``: the ready now reaches two gate enables, and the hold muxes are
gone (about 3,000 cells). place-2 met setup with 34.8 ps to spare and no
overflow.

place-3: RANKS 7
----------------

Removing those cells left 44,484 at RANKS 5, so RANKS went to 7, which comes
nearest to 48,000 (49,032; RANKS 6 would give about 46,760). From
``1_3_core_area.log``::

    core_area: cells 7442.3 um2, 13179 flops of 3843.0 um2 to scan (+960.7 um2), 32 synchronizer flops, macros 2208.9 um2
    core_area: 10611.9 um2 at 54% gives a core of 118.530 x 166.050 um (19681.9 um2, 53.92%), die 122.850 x 170.370 um

The worst core_clk endpoints, from ``3_place_timing.rpt``::

    u_buffer.u_credit.pending[4]$_SDFF_PP0_/D           928.39  888.24   40.14 (MET)
    u_write.u_arbiter.wait_count[4]$_SDFFE_PP0P_/D      929.51  878.62   50.89 (MET)
    u_write.u_arbiter.m2s_wr_ready$_SDFF_PP0_/D         929.12  876.51   52.61 (MET)

Global route, from ``3_6_place_report.log``::

    M2   440091   199329   45.29%   0 /  0 /  0
    M3   645113   296465   45.96%   0 /  0 /  0
    M4   494645   175475   35.47%   0 /  0 /  0
    M5   496630   134558   27.09%   0 /  0 /  0
    M6   377361    77076   20.43%   0 /  0 /  0
    M7   384236    32007    8.33%   0 /  0 /  0
    Total 2838076  914910  32.24%   0 /  0 /  0

``scripts/check_placement.py`` on place-3 found no miss::

    ok   floorplan: utilization 54.07% = (8433 um2 of standard cells, of which 4818 um2 sequential, + 2209 um2 of macros) / 19682 um2 of core
    ok   pins: ports by edge west 1080, east 1405, north 138, south 40
    ok   scan: core_clk chains 16, length 815 to 816
    ok   scan: ring_clk chains 1, length 117 to 117
    ok   scan: ref_clk chains 1, length 10 to 10
    ok   scan: 13179 scan flops, 32 synchronizer stages left as plain flops

``signoff run --early`` on the place-3 database passed lock, placement (taps),
exceptions, constrained and sdc (70,086 timed endpoints, 16 exceptions). Of
52,530 placed standard cells, 3,972 are SLVT (7.6%), 6,009 LVT and 42,549 RVT,
counted from the database.

Open after these runs
---------------------

- 19 pins of place-3 exceed the 320 ps slew limit by up to a few ps. Repair
  after the clock tree is expected to clear them; nothing checked that yet.
- Without fences the units do not land where the plan puts them: the write
  path fills the east half, the log and counters the north-west, and part of
  the scrubber sits in the SRAM channels (``runs/placed.png``). The clock trunk
  run will need region guides for the gate request flops and the scrubber.
- Hold is judged only after the clock tree; the figures above use ideal
  clocks.
