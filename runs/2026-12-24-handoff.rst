Hand-off views, first build
===========================

``make handoff handoff-check FLOW_VARIANT=t2 HANDOFF_SPEF=build/signoff/full_t2/parasitics``
built the views from the routed database of run ``eco-1`` (variant ``t2``) and
the parasitics that its full sign-off run extracted. That database is not
signed off (run record "First full sign-off run"), so these views are a trial
of the scripts, not a release.

What the scripts do
-------------------

``write_abstract_lef`` wrote the supply pins on M9 only and covered the whole
block with obstructions on M8 and M9 as well. ``flow/scripts/handoff_lef.tcl``
adds the M8 straps as supply pins (15 VDD, 16 VSS on that grid) and keeps the
obstructions on M1 to M7, after checking that only VDD and VSS lie on M8 and
M9.

Each Liberty model is written in an OpenROAD session of its own, with only
that corner's Liberty and SPEF loaded, in ``func``, from the constraints
without ``set_driving_cell``. ``write_timing_model`` drops the derates of the
constraints, which left the input setup and hold arcs 15 to 34 ps optimistic
at SS, so ``flow/scripts/handoff_model.tcl`` raises each input's arcs to the
derated margin measured port by port (2,660 checks a corner). This takes about
9 minutes a corner.

Read-back
---------

``handoff-check`` reads the LEF and each Liberty into OpenROAD in a wrapper
that instantiates the block and times its ports at the specification's
budgets, and compares each interface group's worst slack with the block's own
(netlist and SPEF of the same corner). Model less block, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - every input group (host, DRAM, ring, scan)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``host_out``
     - -38.5
     - -18.8
     - -24.8
     - -14.8
   * - ``dram_out``
     - -37.0
     - -18.5
     - -23.5
     - -15.3
   * - ``core_scan_out``
     - -33.9
     - -24.1
     - -19.6
     - -17.4
   * - ring and ref outputs
     - -2 to -10
     - -0.4 to -2.3
     - 0 to -6.6
     - -1.9 to -5.4

The models are pessimistic at the outputs by up to 38.5 ps, because a model
cannot return the clock reconvergence credit between the launching register
and the reference register. Reset inputs are bounded by ``set_max_delay`` in
the block, which a model cannot express; their arcs are given for reference.
The TT model is read and its arcs checked, without a comparison.

The check fails on a bad input: a copy of the SS model without the
``dram_rd_data[5]`` pin gave ``FAIL Liberty: dram_rd_data[5] has no setup
core_clk arc`` and exit 2, and a truncated LEF stopped with ``ODB-0292``.

Open
----

The Liberty models list VDD and VSS as plain pins, without ``pg_pin`` groups.
The GDS is copied from the flow's final GDS and its fill was not checked. The
case of parasitics that come from another database is caught by a comparison
of the two databases, which was not exercised.
