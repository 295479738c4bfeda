# Northing-ECC

Northing-ECC is the inline chipkill ECC and poison engine of one DDR5 channel in
a CXL Type-3 memory expander. It encodes every host write into eight
interleaved Reed-Solomon (10,8) codewords over the ten x4 devices of a
subchannel, decodes and corrects every read return, classifies each line as
clean, corrected, uncorrectable or poison, buffers responses for the host,
scrubs memory in the background and logs what it finds. The block
`northing_ecc` is implemented flat in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![routed northing_ecc release 1.2, cells coloured by unit](runs/r12.png)

Final database of release 1.2 (`runs/r12.png`, run `r12-3`, commit
`9cff6ba`): write path red, read path blue, response buffer green, scrubber
orange, log registers purple in the log region, register ring node and
register block teal and pink, clock trunk and tree yellow, other cells grey,
SRAMs dark grey.

## Targets and results

Figures on the SRAMs rest on their typical-only Liberty and are estimates.
Release 1.0 figures come from run `release-3` at commit `11633cc`
(`runs/2026-12-25-release-3.rst`), release 1.2 figures from run `r12-3` at
commit `9cff6ba` (`runs/2026-12-26-r12-3.rst`), the build with the scrub
write-back wait repair and the closing ECO, from its sign-off run with
`--record` or from the project check named. Run `r12-2`
(`runs/2026-12-26-r12-2.rst`) was that build before the closing ECO, and run
`r12-1` (`runs/2026-12-26-r12-1.rst`) release 1.2 before the repair.

| target | limit | release 1.0 | release 1.2 | source |
|---|---|---|---|---|
| throughput, each way | at least 64 GB/s | 64.0 GB/s | 64.0 GB/s | `bench` (`+test=workload`) |
| read return to response, buffer empty | at most 6 cycles | 5 cycles | 5 cycles | longest over all twelve bench runs |
| line and branch coverage | 90% | 99.6%, 99.6% (100%, 100% at `898e8bf`) | 100%, 100% | `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | passes | 100%, 90% in control | `mutants` |
| synthesized cells | about 48,000 (RANKS 4 to 12) | 48,960 at RANKS 7, every flop kept | 48,538 | `synth_cells` |
| starting utilization | 54% | 54.08% | 54.16% in release 1.0's outline | `scripts/check_placement.py` |
| die area (outline goal) | 20,720 to 21,140 um2 | 20,921 um2 (122.796 x 170.370 um, core 118.476 x 166.050) | unchanged; outline, pins and pin order frozen to release 1.0's | `goals`, `frozen` |
| log region | every log register within 2.16 um of its box | no region | 2,453 registers inside, region 52.3% full | `scripts/check_placement.py` |
| global-route overflow | none | 0 on M2 to M7 | 0 on M2 to M7 | `5_1_grt` |
| router markers | none | 0 after the ECO's detailed route | 0 after the closing ECO's detailed routes | `5_6_close_route_*.log`, `routing` |
| setup at SS with OCV, func | at least +30 ps (release 1.2) | +13.6 ps (estimate through the SRAMs) | +46.2 ps | `slack`, `goals` |
| setup at SS with OCV, shift | met | +472.7 ps | +498.4 ps | `slack` |
| hold at SS, TT and FF, both modes | at least +4.0 ps (release 1.2) | +23.9, +12.7, +4.0 ps | +23.7, +14.0, +6.2 ps | `slack`, `goals` |
| standard cells placed | at most 57,512 (release 1.2) | 57,512 | **61,054, missed** | `goals` |
| routed wire | at most 584,967 um (release 1.2) | 584,967 um | **632,389 um, missed** | `goals` |
| sign-off power at the workload | at most 71.2 mW (release 1.2) | 71.2 mW with the SRAMs at 3 mW each (estimate) | **72.8 mW (estimate), missed** | `power`, `goals` |
| slew, capacitance, port buffers | Liberty and SDC limits | 0 pins over, every switching port buffered | 0 pins over (worst data slew 307.7 ps at SS), every switching port buffered | `electrical` |
| clock slew and port register skew | 60 ps at TT, 50 ps | passes | 54.2 ps; port register skew 25.6 ps at SS | `clocks` |
| core_clk insertion delay and skew at SS, every flop and SRAM pin | 350 ps, 80 ps | 263.2 to 326.7 ps, 63.5 ps of skew, every region within 45.2 ps | 271.5 to 335.7 ps, 64.2 ps of skew, every region within 57.6 ps | `scripts/trunk_report.py` |
| idle standard-cell power | at most 15% of full load | 12.23% (4.377 of 35.778 mW, TT, activity of `+test=workload`) | 10.41% (4.108 of 39.456 mW) | `scripts/power_check.py` |
| SLVT share | at most 32% of cells | 9.3% (5,366 of 57,512) | 10.2% (6,248 of 61,054) | `scripts/check_vt_share.py` |
| static IR drop | at most 2% per rail | 1.44% on VDD, 1.29% on VSS (estimate) | 1.46% on VDD, 1.32% on VSS (estimate) | `ir` |
| DRC, LVS | no class beyond a stock block's | pass (deck on 47 of 234 windows; LVS traces metal to pins) | pass (deck on 47 of 234 windows) | `drc`, `lvs` |
| register correspondence | every register proved | 13,062 of 13,221 next states proved, 159 on random cycles | 13,079 of 13,228 proved, 149 on random cycles | `rtl` |
| equivalence with the synthesized netlist | every point proved | passes | passes, every point decided | `equiv` |
| scan shift through every chain | every chain | 18 of 18 chains (816 to 817, 117 and 10 flops) | 18 of 18 chains (816 to 817, 117 and 10 flops) | `scripts/scan_shift_sim.py` |
| four-state reset | no unknown control output | passes | passes | `scripts/reset_x_check.py` |
| full sign-off, both modes, SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS with the release bars (runs `release-3` and `release-4`) | **SIGNOFF OPEN, not signed off**: 28 checks pass, `frozen` among them; `goals` fails on cells, wire and power, each on a row of `signoff/pending` | `signoff run` |

Release 1.1 (run `eco1`, `runs/2026-12-25-eco1.rst`) keeps release 1.0's
figures but for setup (+6.4 ps) and its 7 added cells, and is not signed off
(Releases).

## Releases

| release | change | run | commit | verdict |
|---|---|---|---|---|
| 1.0 | first full build | `release-3`, `release-4` | `11633cc`, `30fa89b` | SIGNOFF PASS with the release bars |
| 1.1 | `CONTROL[1]`, the scrub log mask, as a hand ECO on the 1.0 database (`eco/control_scrub_log_mask.patch`, flow variant `eco1`) | `eco1`, `release-4` | `5485701`, `30fa89b` | not signed off: SIGNOFF OPEN on `equiv` alone, a `tool:` row; SIGNOFF FAIL with the release bars |
| 1.2 | the patched RTL of 1.1 with the scrub write-back wait repair (`eco/scrub_writeback_wait.patch`) in a full build with a log region and a closing ECO (flow variant `r12`) | `r12-3` | `9cff6ba` | not signed off: SIGNOFF OPEN, with the goals for cells, wire and power open. Run `r12-2` (`518d8c2`) built it before the closing ECO, and run `r12-1` (`e3cc6c6`) before the repair |

Each release's runs are told in its run records: `runs/2026-12-25-release-3.rst`,
`runs/2026-12-25-eco1.rst`, `runs/2026-12-25-release-4.rst`,
`runs/2026-12-25-r12-region.rst`, `runs/2026-12-26-r12-1.rst`,
`runs/2026-12-26-r12-2.rst` and `runs/2026-12-26-r12-3.rst`.

## RTL freeze

The RTL is frozen at commit `74ab31f`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message, and goes
into a patch in `eco/` that make applies to a copy of `rtl/` and `tb/`.
Release 1.1 applies `eco/control_scrub_log_mask.patch` under `build/eco1`.
Release 1.2 applies that patch and then `eco/scrub_writeback_wait.patch`
under `build/r12`, so releases 1.0 and 1.1 keep the scrub write-back wait of
their own RTL (Interface specification, Host writes, is release 1.2's).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run` on a release's configuration
(`signoff/northing_ecc.toml`, `northing_ecc_eco1.toml`, `northing_ecc_r12.toml`)
signs that release off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`,
platform asap7), Yosys with the slang front end, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, `flock` from util-linux, and rumur for
`make model`.

Where the command can't serve the design, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and a project check
stands in for it. There is one: the command's equivalence proof runs ABC at a
fixed limit of 50,000 conflicts, which leaves one register of release 1.1
undecided, and `scripts/equiv_rest_check.py` proves what it leaves.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` for release 1.0 and for the patched RTL of release 1.2, the release 1.2 flow through placement with global route, `signoff run --early` on its placed database, the placement check with the log region and its fault test, the equivalence-point check's fault test, the SLVT share and the four-state reset check on the release 1.2 netlist; release 1.0's placement and release 1.1's patched bench are not in it, since all their inputs are locked |
| `make signoff` | everything from a clean checkout: release 1.0 to GDS, the release 1.1 ECO on its database and release 1.2 to GDS, side by side (`make -j3` inside, with detailed routes taking turns through `build/route.lock`), then `signoff run` in full on each configuration and the project's own checks on each database as soon as it is final (utilization, floorplan and log region, SLVT share, clock trunk, idle power, scan shift, four-state reset, and for the ECO the equivalence points that the command leaves undecided); it fails if any part fails |
| `make r12-source`, `make r12-bench`, `make r12-function` | the copy of the RTL and testbench with both patches in `build/r12`, and its bench, coverage and mutants |
| `make r12-synth` to `make r12-final` | the release 1.2 flow by stage (flow variant `r12`, settings `flow/r12/config.mk`), with the closing ECO (`make r12-close`) between the threshold swaps and the final stage |
| `make r12-ndr-spacing` | the approach of the nets that the closing ECO routed again to the ruled clock wires (`scripts/ndr_spacing.py`) |
| `make r12-early`, `make r12-check-placement`, `make r12-check-placement-faults`, `make r12-vt-share`, `make r12-reset-check` | the checks that CI runs on the release 1.2 placement and netlist |
| `make eco-source`, `make eco-bench`, `make eco-function` | the patched copy of the RTL and testbench in `build/eco1`, and its bench, coverage and mutants |
| `make eco-edit`, `make eco-route`, `make eco-extract`, `make eco-repair`, `make eco-final` | the release 1.1 ECO by stage (flow variant `eco1`): hand edits and incremental global route, detailed route of the changed nets, extraction and timing of the changed paths, threshold swaps, fill and GDS |
| `make eco-ndr-spacing` | the approach of the nets that the release 1.1 ECO routed again to the ruled clock wires (`scripts/ndr_spacing.py`) |
| `make model` | reference-model tests and both Murphi models (outside CI) |
| `make bench`, `make function` | `signoff run --only lock,design,bench`, and with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make swap`, `make final` | the release 1.0 flow by stage into `build/flow`; a stage reruns only when the content of its inputs changes |
| `make signoff SIGNOFF_FLAGS=--release`, `make signoff-run-r12 SIGNOFF_FLAGS=--record` | the release run, and a run that writes a configuration's figures to `runs/signoff.csv`; the command takes the two flags only in separate runs |
| `make early`, `make check-placement`, `make vt-share`, `make reset-check` | the same checks on the release 1.0 placement and netlist |
| `make equiv-rest-faults` | the check of undecided equivalence points on 13 small miters and point lists, good and bad; it fails if a case comes out otherwise |
| `make check-placement-faults` | the placement check on copies of the release 1.0 placed database and the flow settings, each with one fault planted; it fails if a fault goes unreported |
| `make handoff`, `make handoff-check` | the release 1.2 hand-off views (GDS, abstract LEF, a Liberty model for each corner, netlist, SPEF, SDC for each mode) into `build/handoff/r12/`, and their read-back against the block's own port timing |
| `make handoff-1.1`, `make handoff-check-1.1`, `make handoff-1.0`, `make handoff-check-1.0` | the same for the release 1.1 ECO database (`build/handoff/eco1/`) and the release 1.0 database (`build/handoff/base/`) |

The flow runs on four threads up to the clock tree and eight for routing
(`FLOW_CORES`, `ROUTE_CORES`), and release 1.2 routes on 14
(`R12_ROUTE_CORES`); results repeat exactly only at these counts.
`build/` is a link to a folder outside the checkout when kept between
sessions, and is created empty otherwise.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `sram_*`, `clock_gate` and `sync_cell` |
| `macros/` | behavioural models of the two SRAM macros, with the ports of their LEF |
| `tb/` | the self-checking top-level testbench, twelve runs in `tb/plusargs.txt` |
| `model/` | Python reference model, poison-signature search, vector generators, Murphi models |
| `tests/` | vectors generated by the reference model (`cases/`), and the fault tests of the placement and equivalence-point checks |
| `flow/` | ORFS settings, constraints by mode, floorplan, pin, power-grid, scan, clock-trunk and report scripts of release 1.0, and in `flow/r12/` release 1.2's settings and log-region hooks |
| `signoff/` | the locked limits, the sign-off configurations of releases 1.0, 1.1 and 1.2, their shared settings and the open items |
| `eco/` | the release 1.1 patch of the RTL and testbench with the ECO's scripts and make file, and release 1.2's second patch |
| `scripts/` | project checks (placement, scan shift, four-state reset, SLVT share, clock trunk, idle power, undecided equivalence points), release-record reports (hold buffers by cause, clock-rule spacing), stage stamps, layout picture |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `runs/` | run table (`runs.csv`), a record of each deciding run, layout pictures |

## Open items

- The release 1.0 ECO stage routes every signal net again from its global
  route; its scripts are locked with release 1.0. The release 1.1 ECO routes
  only the nets that it changed (`runs/2026-12-25-eco1.rst`).
- `equiv` of release 1.1 leaves `u_write.w2_line[518]` undecided against the
  resynthesized patched RTL at the command's fixed conflict limit (`tool:`
  row in `signoff/pending`). `scripts/equiv_rest_check.py` proves its miter
  constant 0, and `rtl` passes the register on random cycles, as it does 159
  other registers of release 1.0. Release 1.1 stays SIGNOFF OPEN until the
  command decides it, and with `--release` that row fails the run (run
  `release-4`), so `make signoff SIGNOFF_FLAGS=--release` exits non-zero.
- Release 1.1 puts `CONTROL[1]` into chain 11, which is then 818 flops and
  not inverted; the placement check holds the ECO database to release 1.0's
  chains with that one register added, in place of the balance rule.
- The specified window in which a `CONTROL` write takes effect runs to the
  reply, about 40 core_clk cycles at 1.0 GHz, while the design changes the
  bit 4 to 10 cycles after the request is accepted, so the bench cannot tell
  a later change from a correct one. A masked scrub line still counts in its
  device counter, so a later corrected host line on that device is not
  logged until the counter is cleared (Interface specification, Scrub log
  mask).
- The crash of the second ECO round came from extraction in the routing
  session, which rewrites the wires that it reads. Three commands on the
  unchanged database (`load_design`, `extract_parasitics`, `detailed_route`)
  reproduce it; extraction now runs in a session of its own
  (`runs/2026-12-24-closure-2.rst`).
- Release 1.2 is not signed off (run `r12-3`, rows in `signoff/pending`):
  cells (61,054), routed wire (632,389 um) and power (72.8 mW) miss release
  1.0's figures. No cell or power recovery has been tried. The clock tree
  step still creates the clock trunk rule at twice each layer's minimum
  width, which the deck forbids on M4 to M7. The closing ECO re-sets the
  rule and routes its one net again, so a build of release 1.2 by `make`
  gets the legal widths only from that stage.
- Releases 1.0 and 1.1 keep the write-back wait of their RTL: the second of
  two pending scrub write-backs can wait up to 34 cycles for its grant while
  the host writes in every cycle. The testbench run `wait_bound` and the
  two-slot Murphi model of scrub order (`make model-murphi`, whose
  `SHARED_WAIT` variant is that fault) cover the bound. The model checks
  lateness only, with a bound of 3 cycles and two host writes
  (specification, Murphi models).
- The release run of all three configurations (`make signoff
  SIGNOFF_FLAGS=--release` from an empty build folder) has not been made
  with release 1.2; `make signoff` builds them side by side, which was only
  timed by parts (runs `release-4` and `r12-1`).
- Release 1.1's ECO route relaxed the clock rules' spacing: one new net,
  `u_regs.scrub_log_mask_n`, runs 0.024 um from the always-on gate branch on
  M5 against that rule's 0.048 um (the LEF's 0.024 um, which sign-off holds),
  `make eco-ndr-spacing` (`runs/2026-12-25-eco1.rst`). Release 1.2's
  closing ECO routes the same way: 11 of its 278 changed nets run at the
  LEF's spacing (0.018 um on M3, 0.024 um on M4 and M5) beside ruled clock
  nets, `make r12-ndr-spacing`, which exits 1 on them
  (`runs/2026-12-26-r12-3.rst`).
- Soft blockages over the SRAM pin channels cost 350 ps of placed setup and
  were dropped (specification, Floorplan). Release 1.2's log region steers
  the global placement only; the legalizer would pack a fenced group against
  the region's edges (`runs/2026-12-25-r12-region.rst`).
- The sign-off drop analysis assigns each SRAM 5.25 mW from its Liberty and
  workload, against the specification's 3 mW; the grid was sized for the
  larger figure.
