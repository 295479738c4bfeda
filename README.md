# Northing-ECC

Northing-ECC is the inline chipkill ECC and poison engine of one DDR5 channel in
a CXL Type-3 memory expander. It encodes every host write into eight
interleaved Reed-Solomon (10,8) codewords over the ten x4 devices of a
subchannel, decodes and corrects every read return, classifies each line as
clean, corrected, uncorrectable or poison, buffers responses for the host,
scrubs memory in the background and logs what it finds. The block
`northing_ecc` is implemented flat in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![routed northing_ecc, cells coloured by unit](runs/release.png)

Final database of release 1.0 (`runs/release.png`, run `release-3`, commit
`11633cc`): write path red, read path blue, response buffer green, scrubber
orange, log and counters purple, register ring node and register block teal
and pink, clock trunk and tree yellow, repair and hold buffers grey, SRAMs
dark grey. Release 1.1 changes seven cells of it (`runs/eco1.png`, new cells
in red squares).

Release 1.1 adds `CONTROL[1]`, the scrub log mask, as a functional ECO on the
release 1.0 database (flow variant `eco1`, run `eco1`, commit `5485701`,
`runs/2026-12-25-eco1.rst`). Its RTL and testbench change is
`eco/control_scrub_log_mask.patch`, applied to a copy under `build/eco1`.
Seven cells were added by name beside their loads, no release 1.0 cell moved,
and 91 nets were routed again. Release 1.1 is **not signed off**: `signoff
run signoff/northing_ecc_eco1.toml` gives **SIGNOFF OPEN**, with 29 checks
passing and `equiv` open on one register of the write encoder, which the ECO
does not touch and which stays undecided against the resynthesized patched
RTL. The command's equivalence proof stops at a fixed 50,000 conflicts, and
that register's miter, a parity cone grouped differently on the two sides,
needs more: it is constant 0 by SAT at 1,000,000 conflicts and by BDD.
`scripts/equiv_rest_check.py` makes that proof after each ECO sign-off and
stands in for the item, which is a `tool:` row in `signoff/pending` (run
`eco1-tool`, commit `598f84c`). One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout at commit `30fa89b`, with an empty build folder, built
release 1.0 and the ECO and signed off both (run `release-4`, 2 h 45 min,
`runs/2026-12-25-release-4.rst`): **SIGNOFF PASS** for `northing_ecc`, and
**SIGNOFF FAIL** for `northing_ecc_eco1` on `equiv` alone, since the release
bars accept no open row, a `tool:` row included; sign-off version 1.6d runs
the same proof and leaves the same register undecided, so the target exits
non-zero. Every project check passed on both databases, the stand-in
included, and every recorded figure equals that of runs `release-3` and
`eco1`. The hand-off views of both databases were built and read back.

Release 1.0 is signed off. One `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout at commit `11633cc`, with an empty build folder, ran every
stage to GDS and gave **SIGNOFF PASS** for `northing_ecc` in func and shift
at SS, TT and FF, and the project's own checks passed on the same database
(run `release-3`, 3 h 22 min, `runs/2026-12-25-release-3.rst`), and the
release run `release-4` at commit `30fa89b` gave it again with equal
figures. The
commits since change no release 1.0 flow input (`rtl/`, `tb/`, `macros/`,
`flow/config.mk`, `flow/constraints/` and `flow/scripts/` are locked), and
a sign-off run of the same database at commit `75d1432` with `--record` gave
SIGNOFF PASS again (run `record-2`).

## RTL freeze

The RTL is frozen at commit `74ab31f`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

## Targets and results

Figures on the SRAMs rest on their typical-only Liberty and are estimates.
Release 1.0 figures come from run `release-3` at commit `11633cc`
(`runs/2026-12-25-release-3.rst`), release 1.1 figures from run `eco1` at
commit `5485701` (`runs/2026-12-25-eco1.rst`), from the sign-off report or
from the project check named.

| target | limit | release 1.0 | release 1.1 (ECO) | source |
|---|---|---|---|---|
| throughput, each way | at least 64 GB/s | 64.0 GB/s | 64.0 GB/s | `bench` (`+test=workload`) |
| read return to response, buffer empty | at most 6 cycles | 5 cycles | 5 cycles | longest over all twelve bench runs |
| line and branch coverage | 90% | 99.6%, 99.6% (100%, 100% at `898e8bf`) | 100%, 100% | `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | passes | 100%, 90% in control | `mutants` |
| synthesized cells | about 48,000 (RANKS 4 to 12) | 48,960 at RANKS 7, every flop kept | 48,482 in the resynthesis of the patched RTL (reference of `equiv` only) | `synth_cells` |
| starting utilization | 54% | 54.08% | 54.08% at the floorplan, chains kept with one flop added | `scripts/check_placement.py` |
| die area (outline goal) | 20,720 to 21,140 um2 | 20,921 um2 (122.796 x 170.370 um, core 118.476 x 166.050) | unchanged, `outline` frozen | `goals`, `frozen` |
| global-route overflow | none | 0 on M2 to M7 | incremental route of the 36 changed nets | `5_1_grt`, `5_1_eco1_edit` |
| router markers | none | 0 after the ECO's detailed route | 0 after four router passes on the 36 changed nets; sign-off routing 0 violations | `5_4_eco.log`, `5_2_eco1_route_1.log`, `routing` |
| frozen layout | no release 1.0 cell moved or removed | | 7 cells added, 0 removed, 0 moved, 3 resized; 91 nets routed again; ports, pins, pin order, outline kept | `frozen`, `goals` |
| setup at SS with OCV | met | func +13.6 ps, shift +472.7 ps; estimates through the SRAMs | func +6.4 ps, shift +470.8 ps | `slack` |
| hold at SS, TT and FF, both modes | met | +23.9, +12.7, +4.0 ps | +23.9, +12.7, +4.0 ps | `slack` |
| slew, capacitance, port buffers | Liberty and SDC limits | 0 pins over (worst slew 268.4 ps against 320), every switching port buffered | 0 pins over (worst slew 268.4 ps) | `electrical` |
| core_clk insertion delay and skew at SS, every flop and SRAM pin | 350 ps, 80 ps | 263.2 to 326.7 ps, 63.5 ps of skew, every region within 45.2 ps, func and shift | 263.2 to 326.7 ps, 63.5 ps of skew, every region within 45.2 ps | `scripts/trunk_report.py` |
| idle standard-cell power | at most 15% of full load | 12.23% (4.377 of 35.778 mW, TT, activity of `+test=workload`) | 12.24% (4.378 of 35.780 mW) | `scripts/power_check.py` |
| sign-off power at the workload | recorded | 71.2 mW with the SRAMs at 3 mW each (estimate) | 71.2 mW (estimate) | `power` |
| SLVT share | at most 32% of cells | 9.3% (5,366 of 57,512) | 9.3% (5,370 of 57,519) | `scripts/check_vt_share.py` |
| static IR drop | at most 2% per rail | 1.44% on VDD (10.1 mV), 1.29% on VSS (9.0 mV), at the buffer SRAMs (estimate) | 1.44% on VDD, 1.29% on VSS (estimate) | `ir` |
| DRC, LVS | no class beyond a stock block's | pass (deck on 47 of 234 windows; LVS traces metal to pins) | pass | `drc`, `lvs` |
| register correspondence | every register proved | 13,062 of 13,221 next states proved, 159 on random cycles, every output and macro input proved | 13,062 of 13,222 proved, 160 on random cycles, every output and macro input proved | `rtl` |
| equivalence with the synthesized netlist | every point proved | passes | 13,221 of 13,222 registers proved; `u_write.w2_line[518]` undecided at the command's conflict limit (tool row), proved by SAT at 1,000,000 conflicts and by BDD | `equiv`, `scripts/equiv_rest_check.py` |
| scan shift through every chain | every chain | 18 of 18 chains (816 to 817, 117 and 10 flops) | 18 of 18 chains, chain 11 at 818 flops | `scripts/scan_shift_sim.py` |
| four-state reset | no unknown control output | passes | passes on the resynthesized patched netlist | `scripts/reset_x_check.py` |
| full sign-off, both modes, SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS with the release bars (runs `release-3` and `release-4`) | SIGNOFF OPEN: 29 checks pass, `equiv` open (run `eco1-tool`); with the release bars SIGNOFF FAIL on `equiv` alone (run `release-4`) | `signoff run` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/northing_ecc.toml` signs the design
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
Yosys with the slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur for `make model`.

Where the command can't serve the design, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and a project check
stands in for it. There is one: the command's equivalence proof runs ABC at a
fixed limit of 50,000 conflicts, which leaves one register of release 1.1
undecided, and `scripts/equiv_rest_check.py` proves what it leaves.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` for release 1.0 and for the release 1.1 ECO, synthesis through placement with global route, `signoff run --early` on the placed database, the placement check and its fault test, the equivalence-point check's fault test, the SLVT share and the four-state reset check |
| `make signoff` | everything from a clean checkout: the flow to GDS for release 1.0, the release 1.1 ECO on its database, `signoff run` in full on both configurations, then the project's own checks on both databases (utilization and floorplan, SLVT share, clock trunk, idle power, scan shift, four-state reset, and for the ECO the equivalence points that the command leaves undecided); it fails if any part fails |
| `make eco-source`, `make eco-bench`, `make eco-function` | the patched copy of the RTL and testbench in `build/eco1`, and its bench, coverage and mutants |
| `make eco-edit`, `make eco-route`, `make eco-extract`, `make eco-repair`, `make eco-final` | the release 1.1 ECO by stage (flow variant `eco1`): hand edits and incremental global route, detailed route of the changed nets, extraction and timing of the changed paths, threshold swaps, fill and GDS |
| `make model` | reference-model tests and both Murphi models (outside CI) |
| `make bench`, `make function` | `signoff run --only lock,design,bench`, and with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make swap`, `make final` | the flow by stage into `build/flow`; a stage reruns only when the content of its inputs changes |
| `make signoff SIGNOFF_FLAGS=--release`, `make signoff-run SIGNOFF_FLAGS=--record` | the release run, and a run that writes `runs/signoff.csv`; the command takes the two flags only in separate runs |
| `make early`, `make check-placement`, `make vt-share`, `make reset-check` | the checks that CI runs on the placed database and the netlist |
| `make equiv-rest-faults` | the check of undecided equivalence points on 13 small miters and point lists, good and bad; it fails if a case comes out otherwise |
| `make check-placement-faults` | the placement check on copies of the placed database and the flow settings, each with one fault planted; it fails if a fault goes unreported |
| `make handoff`, `make handoff-check` | the release 1.1 hand-off views of the ECO database (GDS, abstract LEF, a Liberty model for each corner, netlist, SPEF, SDC for each mode) into `build/handoff/eco1/`, and their read-back against the block's own port timing |
| `make handoff-1.0`, `make handoff-check-1.0` | the same for the release 1.0 database, into `build/handoff/base/` (built from release-3, `runs/2026-12-25-release-3.rst`) |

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
| `tests/` | vectors generated by the reference model (`cases/`), and the fault tests of the placement and equivalence-point checks |
| `flow/` | ORFS settings, constraints by mode, floorplan, pin, power-grid, scan, clock-trunk and report scripts |
| `signoff/` | the locked limits, the sign-off configurations of release 1.0 and of the release 1.1 ECO, their shared settings and the open items |
| `eco/` | the release 1.1 patch of the RTL and testbench, and the ECO's scripts and make file |
| `scripts/` | project checks (placement, scan shift, four-state reset, SLVT share, clock trunk, idle power, undecided equivalence points), stage stamps, layout picture |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `runs/` | run table (`runs.csv`), a record of each deciding run, layout pictures |

## Open items

- Without port drivers the host inputs read -0.2 ps of hold at FF in the
  hand-off read-back; sign-off, with the specification's driver, meets it
  (integration notes, Port budgets and timing models).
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
- No unit has a fence. Soft blockages over the SRAM pin channels cost 350 ps
  of placed setup and were dropped (specification, Floorplan). The last
  setup path lies in the spread log counters, so a region for the log is the
  next floorplan change to try.
- The sign-off drop analysis assigns each SRAM 5.25 mW from its Liberty and
  workload, against the specification's 3 mW; the grid was sized for the
  larger figure.
