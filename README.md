# Northing-ECC

Northing-ECC is the inline chipkill ECC and poison engine of one DDR5 channel in
a CXL Type-3 memory expander. It encodes every host write into eight
interleaved Reed-Solomon (10,8) codewords over the ten x4 devices of a
subchannel, decodes and corrects every read return, classifies each line as
clean, corrected, uncorrectable or poison, buffers responses for the host,
scrubs memory in the background and logs what it finds. The block
`northing_ecc` is implemented flat in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![routed northing_ecc, cells coloured by unit](runs/routed.png)

Routed database (`runs/routed.png`, run `route-trunk-2`): write path red, read
path blue, response buffer green, scrubber orange, log and counters purple,
register ring node and register block teal and pink, clock trunk and tree
yellow, repair and hold buffers grey, SRAMs dark grey.

The design is **not signed off**. The open items are listed in
`signoff/pending` and below.

## RTL freeze

The RTL is frozen at commit `74ab31f`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

## Targets and results

Figures on the SRAMs rest on their typical-only Liberty and are estimates.

| target | limit | result | run |
|---|---|---|---|
| throughput, each way | at least 64 GB/s | 64.0 GB/s | `signoff run --only lock,design,bench,coverage,mutants`, `+test=workload` |
| read return to response, buffer empty | at most 6 cycles | 5 cycles | the same run, longest over all twelve bench runs |
| line and branch coverage | 90% | passes (`make function`) | the same run |
| synthesized cells | about 48,000 (RANKS 4 to 12) | 48,970 at RANKS 7, every flop kept | place-6 (`runs/2026-12-24-closure-1.rst`) |
| starting utilization | 54% | 54.08% | place-6 (`scripts/check_placement.py`) |
| core aspect (height / width) | about 1.4 | 1.40 (118.476 x 166.050 um core, die 122.796 x 170.370 um, 20,921 um2) | place-6 |
| global-route overflow | none | 0 on M2 to M7 | route-trunk-2 |
| router markers | none | 0 after the routed-database ECO | eco-1 (`runs/2026-12-24-routing.rst`) |
| setup and hold at SS and FF with OCV, both modes | met | setup -16.1 ps (SS, func, 8 endpoints), hold -21.7 ps (FF, 5 SRAM inputs); estimates through the SRAMs | full sign-off run on eco-1 |
| core_clk insertion delay and skew at SS | 350 ps, 80 ps | 365.6 ps and 108.5 ps, both set by one buffer SRAM; every other region within 324 ps and 33.4 ps of skew | eco-1, `scripts/trunk_report.py` |
| idle standard-cell power | at most 15% of full load | 12.17% (4.45 of 36.6 mW, TT, routed) | eco-1, `scripts/power_check.py` |
| sign-off power at the workload | recorded | 71.5 mW with the SRAMs at 3 mW each (estimate) | full sign-off run on eco-1 |
| SLVT share | at most 32% of cells | 8.9% (5,269 of 58,992) | eco-1, `scripts/check_vt_share.py` |
| static IR drop | at most 2% per rail | 9.73% on VDD, 2.90% on VSS, at the SRAMs; with the redesigned grid built into that database, 1.44% and 1.29% (estimate, not a routed layout) | full sign-off run on eco-1; grid-trial (`runs/2026-12-24-power-grid.rst`) |
| full sign-off, both modes, SS, TT, FF | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; rtl, ir, drc, slack and electrical fail (`signoff/pending`) | `runs/2026-12-24-signoff.rst` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/northing_ecc.toml` signs the design
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
Yosys with the slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement with global route, `signoff run --early` on the placed database, the placement check, the SLVT share and the four-state reset check |
| `make signoff` | everything from a clean checkout: the flow to GDS, `signoff run` in full, then the project's own checks (utilization and floorplan, SLVT share, clock trunk, idle power, scan shift, four-state reset); it fails if any part fails |
| `make model` | reference-model tests and both Murphi models (outside CI) |
| `make bench`, `make function` | `signoff run --only lock,design,bench`, and with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage into `build/flow`; a stage reruns only when the content of its inputs changes |
| `make early`, `make check-placement`, `make vt-share`, `make reset-check` | the checks that CI runs on the placed database and the netlist |
| `make handoff`, `make handoff-check` | the hand-off views of the final database (GDS, abstract LEF, a Liberty model for each corner, netlist, SPEF, SDC for each mode) into `build/handoff/`, and their read-back against the block's own port timing |

The flow runs on four threads up to the clock tree and eight for routing
(`FLOW_CORES`, `ROUTE_CORES`); results repeat exactly only at these counts.
`build/` is a link to a folder outside the checkout when kept between
sessions, and is created empty otherwise.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `sram_*`, `clock_gate` and `sync_cell` |
| `macros/` | behavioural models of the two SRAM macros, with the ports of their LEF |
| `tb/` | the self-checking top-level testbench, twelve runs in `tb/plusargs.txt` |
| `model/` | Python reference model, poison-signature search, vector generators, Murphi models |
| `tests/cases/` | vectors generated by the reference model |
| `flow/` | ORFS settings, constraints by mode, floorplan, pin, power-grid, scan, clock-trunk and report scripts |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `scripts/` | project checks (placement, scan shift, four-state reset, SLVT share, clock trunk, idle power), stage stamps, layout picture |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `runs/` | run table (`runs.csv`), a record of each deciding run, layout pictures |

## Open items

The last full sign-off run is still the one on `eco-1`, and every miss of it
stands in `signoff/pending`. The flow has changed since at the cause of each
miss, and no routed database of the changed flow has been judged yet:

- IR drop and M6 width: the power grid was redesigned
  (`flow/scripts/pdn.tcl`, specification Sizes and margins). The sign-off
  command's own drop analysis, run on the `eco-1` database with the new grid
  built in, gives 1.44% on VDD and 1.29% on VSS against 2%, and no M6 landing
  over 640 nm (`runs/2026-12-24-power-grid.rst`). These are figures of a
  trial, not of a routed layout.
- `rtl`: synthesis merged eight registers that equal others, and the proof
  lost them. Synthesis now keeps every flop
  (`flow/scripts/synth_keep_flops.tcl`); `signoff run --only rtl,equiv` then
  passes on the placed and stitched database of place-6 (every register
  paired, 159 of 42,368 points resting on random cycles). The final layout
  has not been judged with it.
- Clock trunk: the nine buffer SRAMs hang on two channel buffers, each fed
  by a single wire from the gate, instead of one nine-sink net that routed
  45 ps later than estimated. Judged at the clock tree only.
- Timing and slew: repair keeps 20 ps of setup margin and 20% of slew and
  capacitance margin, and the scan ports get their buffers when the chains
  are stitched.
- A second routed-database ECO round (scan port buffers, repair on extracted
  parasitics, 827 hold buffers and 1,655 nets routed again) stopped the
  detailed router with a crash after it reassigned every track
  (`runs/2026-12-24-signoff.rst`). It has not been reduced to a smaller case.
  The ECO script is back to its first round.
- No unit has a fence. Soft blockages over the SRAM pin channels cost 350 ps
  of placed setup and were dropped (specification, Floorplan).
- The scrubber's cancel and pass counts saturate at 65,535, which no bench run
  reaches.
- The hand-off views (`make handoff`, `make handoff-check`) were built and
  read back once, from the `eco-1` database (`runs/2026-12-24-handoff.rst`);
  they are not a release.
