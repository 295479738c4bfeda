Synthesis: cell count and RANKS
===============================

The first full synthesis of ``northing_ecc`` ran through the ORFS flow of
``flow/config.mk`` (Yosys with the slang front end, flat, ``-noabc``, WC
libraries, RVT flops, LVT and SLVT allowed for logic). Each rank of device
counters holds two subchannels of ten 16-bit saturating counters, so a rank
costs about 1,600 cells, well above the 480 the plan estimated before the
counters were split by subchannel.

.. list-table::
   :header-rows: 1

   * - RANKS
     - cells
     - area (um2, macros included)
     - run
   * - 8
     - 52,463
     - 9,980
     - ``base``, commit ``ea98220``
   * - 6
     - 49,058
     - 9,530
     - ``rank6``, ``VERILOG_TOP_PARAMS="RANKS 6"``
   * - 5
     - 47,448
     - 9,320
     - ``rank5``, ``VERILOG_TOP_PARAMS="RANKS 5"``

From ``synth_stat.txt`` of each run::

    rank5:  47448 9.32E+03 cells
    rank6:  49058 9.53E+03 cells

RANKS 5 comes nearest to the planned 48,000 cells (552 under), and it is the
default of the top level from commit ``ee2a983``. The synthesis of that commit
in ``base`` counted 47,438 cells with 12,571 flops and 16 clock gates.

Two changes made before this count moved it. Each egress FIFO entry got its own
leaf gate in place of 3,370 hold muxes (about 8,000 cells fewer, commit
``ea98220``), and the device counters were indexed by subchannel as well as rank
and device (twice the counters of the original plan for the same RANKS).

Leaf gates on the response buffer's output stage (commit ``7944bdb``) removed
about 3,000 cells, leaving 44,484 at RANKS 5. RANKS 7 then came nearest again:
49,032 cells, 13,205 flops and 15 clock gates (commit ``74ab31f``, run
``place-3`` of the placement record). RANKS 6 would give about 46,760.
