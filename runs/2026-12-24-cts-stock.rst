First clock tree: the stock builder on place-3
==============================================

To see what the planned trunk must solve, the ORFS ``cts`` step ran on the
place-3 database (commit ``74ab31f``) with the stock tree builder, SLVT clock
buffers and the project's ``post_cts.tcl`` (constraints read again with the
tree built, then repair), on 4 threads. It stopped after 10 minutes::

    [INFO RSZ-0046] Found 5888 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11542 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Before hold repair, setup repair started from 284 failing endpoints, worst
-279 ps, all on scan-enable pins of ring_clk flops (``u_ring.ring_out_data[17]
/SE``), and the worst paths after it were scan inputs, such as
``u_write.w1_data[188]/SI`` at -42 ps.

The tree builder made one tree for each gated clock: the five regional gates,
the two ingress leaf gates, the six egress FIFO entries (674 sinks each) and
the two output-stage entries (529 each)::

    Clock net "u_read.r1_clk" has 691 sinks.
    Clock net "clk_read" has 2075 sinks.
    Clock net "clk_log_regs" for registers has 2544 sinks.

Diagnosis: the scan chains are stitched by location only, so neighbouring
flops on a chain sit on different gated trees whose insertion delays differ,
and the flow's constraints time ``scan_en`` and the chains at core_clk in
func. Each such hop is a hold check across two trees, which the repair tried
to fix with buffers until the count ran out. The scan-enable paths into
ring_clk flops are bounded at one core_clk period, which the tree's latency
then exceeds.

Decided for the clock-trunk run: order each chain within one leaf or regional
tree where possible, time the scan paths in shift (case analysis on
``scan_en`` in func at sign-off, as the interface requires it to be 0 there),
and build the planned trunk with balanced regional trees before any repair.
No database from this run is kept.
