#!/usr/bin/env python3
"""Hold a placed or final database and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

SETTINGS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow/config.mk")

UTILIZATION = (0.54, 0.01)
ASPECT = (1.4, 0.05)
BUFFER_MACRO = "fakeregfile_64x64"
LOG_MACRO = "fakeregfile_32x46"
EDGE_MARGIN = 14.0
CHANNEL = 12.0
STACK_GAP = (2.0, 4.0)
CORNER_REACH = EDGE_MARGIN + CHANNEL
TOP_LAYER = "M7"
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
PORT_EDGES = [("m2s_wr_", "west"), ("s2m_rsp_", "west"), ("dram_", "east"), ("ring_", "north"),
              ("ref_", "north"), ("core_", "south"), ("scan_", "south"), ("test_mode", "south")]
PIN_ORDER = {"west": ["m2s_wr_", "s2m_rsp_"], "east": ["dram_wr_", "dram_scrub_", "dram_rd_"]}
RESPONSE_ABOVE_BUFFERS = 10.0
CLOCK_MIDDLE = 10.0
CHAIN_CLOCKS = ["core_clk"] * 16 + ["ring_clk", "ref_clk"]
MAX_CHAIN = 100000
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
REGION_FILL = (0.45, 0.62)
REGION_REACH = 2.16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def finish(status):
    # leave through os._exit, because openroad -python turns sys.exit into a traceback and status 1
    sys.stdout.flush()
    os._exit(status)


try:
    import odb
except ImportError:
    if not os.environ.get("CHECK_PLACEMENT_REEXEC"):
        os.environ["CHECK_PLACEMENT_REEXEC"] = "1"
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])
        except OSError as error:
            print(f"cannot start openroad: {error}")
    print("MISS setup: no odb module, even under openroad -python")
    finish(1)

misses = []


def report(name, problems, summary):
    for problem in problems[:6]:
        print(f"MISS {name}: {problem}")
    if len(problems) > 6:
        print(f"MISS {name}: and {len(problems) - 6} more")
    if not problems:
        print(f"ok   {name}: {summary}")
    misses.extend(problems)


def judge(name, passed, text, plan):
    report(name, [] if passed else [f"{text}, {plan}"], text)


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edges_touched(shape, outline):
    return [edge for edge, hit in (("west", shape[0] <= outline[0]), ("east", shape[2] >= outline[2]),
                                   ("south", shape[1] <= outline[1]), ("north", shape[3] >= outline[3])) if hit]


# floorplan

def filled_area(block):
    masters = [inst.getMaster() for inst in block.getInsts()]
    return sum(master.getWidth() * master.getHeight() for master in masters
               if master.isBlock() or not master.getType().startswith(PHYSICAL)) / block.getDbUnitsPerMicron() ** 2


def check_floorplan(block, plan):
    unit = block.getDbUnitsPerMicron()
    same = [box(block.getDieArea()), box(block.getCoreArea())] == [box(plan.getDieArea()), box(plan.getCoreArea())]
    report("outline", [] if same else ["die or core differs from the floorplan database's"], "as at the floorplan")

    width, height = plan.getCoreArea().dx() / unit, plan.getCoreArea().dy() / unit
    judge("aspect", abs(height / width - ASPECT[0]) <= ASPECT[1],
          f"core {width:.3f} x {height:.3f} um, height/width {height / width:.3f}", f"planned {ASPECT[0]}")

    # held at the floorplan, whose flops are already scan flops, before repair and the clock tree add cells
    filled = filled_area(plan) / width / height
    judge("utilization", abs(filled - UTILIZATION[0]) <= UTILIZATION[1],
          f"{100 * filled:.2f}% of the core in standard cells and macros at the floorplan, taps not counted",
          f"planned {100 * UTILIZATION[0]:.0f} +- {100 * UTILIZATION[1]:.0f}%")
    print(f"note utilization: {100 * filled_area(block) / width / height:.2f}% in the given database, not judged")


# macros

def check_macros(block):
    unit = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    site = block.getRows()[0].getSite()
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    shapes = {name: box(inst.getBBox()) for name, inst in macros.items()}
    kinds = [inst.getMaster().getName() for inst in macros.values()]
    buffers = [name for name, inst in macros.items() if inst.getMaster().getName() == BUFFER_MACRO]
    judge("macro count", sorted(kinds) == [LOG_MACRO] + [BUFFER_MACRO] * 9,
          f"{kinds.count(BUFFER_MACRO)} {BUFFER_MACRO} and {kinds.count(LOG_MACRO)} {LOG_MACRO} of {len(kinds)}",
          "planned 9 and 1")

    grid, edges, channels = [], [], []
    block_top = max([shapes[name][3] for name in buffers] or [core[3]])
    depth = round(CHANNEL * unit)
    for name, inst in sorted(macros.items()):
        xl, yl, xh, yh = shapes[name]
        if (xl - core[0]) % site.getWidth() or (yl - core[1]) % site.getHeight():
            grid.append(f"{name} at ({xl / unit:.3f}, {yl / unit:.3f})")
        gaps = {"west": xl - core[0], "south": yl - core[1], "east": core[2] - xh, "north": core[3] - yh}
        edges += [f"{name} {gap / unit:.3f} um from the {edge} edge" for edge, gap in gaps.items()
                  if gap < EDGE_MARGIN * unit and (gap != 0 or name not in buffers)]

        # a buffer memory's channel runs up to the top of the block, so that it opens north
        sides = {(edges_touched(box(iterm.getBBox()), shapes[name]) or ["inside"])[0]
                 for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"}
        side = sides.pop() if len(sides) == 1 else "/".join(sorted(sides)) or "none"
        top = block_top if name in buffers else yh
        front = {"west": (xl - depth, yl, xl, top), "east": (xh, yl, xh + depth, top),
                 "south": (xl, yl - depth, xh, yl), "north": (xl, yh, xh, yh + depth)}.get(side)
        if front is None or (name in buffers and side not in ("west", "east")):
            channels.append(f"{name} ({inst.getOrient()}) has its pins on {side}")
            continue
        blocked = [other for other in shapes if other != name and overlap(front, shapes[other])]
        if front[0] < core[0] or front[1] < core[1] or front[2] > core[2] or front[3] > core[3]:
            blocked.append("the core edge")
        if blocked:
            channels.append(f"{name} ({inst.getOrient()}) faces {side} into {blocked[0]}")
    report("placement grid", grid, "every macro on the site grid")
    report("core edge", edges, f"buffer memories flush or {EDGE_MARGIN} um or more from each core edge, the log "
           f"memory {EDGE_MARGIN} um or more")
    report("pin channel", channels, f"pins face open {CHANNEL} um channels, the buffer memories' open to the north")

    columns = {}
    for name in buffers:
        columns.setdefault(shapes[name][0], []).append(shapes[name])
    heights = sorted(map(len, columns.values()))
    stacking = [] if heights == [3, 3, 3] else [f"buffer memories in columns of {heights}, planned three of three"]
    for column in columns.values():
        column.sort(key=lambda shape: shape[1])
        stacking += [f"{(upper[1] - lower[3]) / unit:.3f} um above the memory at {lower[0] / unit:.3f}, "
                     f"{lower[1] / unit:.3f} um" for lower, upper in zip(column, column[1:])
                     if not STACK_GAP[0] * unit <= upper[1] - lower[3] <= STACK_GAP[1] * unit]
    west, south = (min([shapes[name][index] - core[index] for name in buffers] or [0]) / unit for index in (0, 1))
    if max(west, south) > CORNER_REACH:
        stacking.append(f"{west:.2f} um from the west and {south:.2f} um from the south edge, not in the corner")
    report("buffer block", stacking, f"three columns of three stacked {STACK_GAP[0]} to {STACK_GAP[1]} um apart, "
           f"{west:.2f} um from the west and {south:.2f} um from the south edge")


def check_keepouts(block, settings):
    unit = block.getDbUnitsPerMicron()
    halo = [round(float(settings.get(key, 0)) * unit) for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    judge("keep-out setting", min(halo) > 0, f"MACRO_ROWS_HALO_X and _Y {halo[0] / unit} and {halo[1] / unit} um",
          "no keep-out")

    rows = [box(row.getBBox()) for row in block.getRows()]
    cells = [(inst.getName(), box(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    intrusions = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            xl, yl, xh, yh = box(inst.getBBox())
            keep = (xl - halo[0], yl - halo[1], xh + halo[0], yh + halo[1])
            rows_in = sum(overlap(row, keep) for row in rows)
            cells_in = [name for name, cell in cells if overlap(cell, keep)]
            if rows_in or cells_in:
                intrusions.append(f"{inst.getName()} has {rows_in} rows and {len(cells_in)} cells in its keep-out"
                                  f"{', ' + cells_in[0] if cells_in else ''}")
    report("keep-out", intrusions, f"no row and none of {len(cells)} placed cells in a macro's keep-out")


# regions

def check_regions(block, names):
    unit = block.getDbUnitsPerMicron()
    shapes = {}
    for name in names:
        found = odb.dbStringProperty.find(block, name + "_region")
        if found is None:
            report(f"region {name}", [f"no {name}_region property, so the region was never made"], "")
            continue
        shapes[name] = tuple(int(value) for value in found.getValue().split()[:4])
    if len(shapes) == len(names):
        report("regions", [], f"{len(names)} planned: {', '.join(names) or 'none'}")
    reach = round(REGION_REACH * unit)
    for name, shape in shapes.items():
        registers = [inst for inst in block.getInsts() if inst.getName().startswith(f"u_{name}.")
                     and inst.getMaster().isSequential() and inst.isPlaced()]
        outside = [inst.getName() for inst in registers
                   if not (shape[0] - reach <= inst.getBBox().xMin() and inst.getBBox().xMax() <= shape[2] + reach
                           and shape[1] - reach <= inst.getBBox().yMin() and inst.getBBox().yMax() <= shape[3] + reach)]
        report(f"region {name} registers", [f"{len(outside)} of {len(registers)} registers outside, {outside[0]}"]
               if outside or not registers else ([] if registers else ["no register of the unit"]),
               f"{len(registers)} registers within {REGION_REACH} um of the box")
        free = (shape[2] - shape[0]) * (shape[3] - shape[1])
        filled = 0
        for inst in block.getInsts():
            if not overlap(box(inst.getBBox()), shape):
                continue
            cell = box(inst.getBBox())
            common = (min(cell[2], shape[2]) - max(cell[0], shape[0])) * (min(cell[3], shape[3]) - max(cell[1], shape[1]))
            if inst.getMaster().isBlock():
                free -= common
            elif not inst.getMaster().getType().startswith(PHYSICAL):
                filled += common
        filled = filled / free if free else 0
        judge(f"region {name} fill", REGION_FILL[0] <= filled <= REGION_FILL[1],
              f"{100 * filled:.1f}% of {free / unit / unit:.1f} um2 free of macros in "
              f"({shape[0] / unit:.3f}, {shape[1] / unit:.3f}) to ({shape[2] / unit:.3f}, {shape[3] / unit:.3f})",
              f"planned {100 * REGION_FILL[0]:.0f} to {100 * REGION_FILL[1]:.0f}%")


# pins

def check_pins(block):
    unit = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    edges, layers, middles = [], [], {}
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        edge = next((edge for prefix, edge in PORT_EDGES if name.startswith(prefix)), None)
        shapes = [shape for bpin in bterm.getBPins() if bpin.getPlacementStatus() not in ("NONE", "UNPLACED")
                  for shape in bpin.getBoxes()]
        if edge is None or not shapes:
            edges.append(f"{name} is {'not placed' if edge else 'on no edge of the plan'}")
        for shape in shapes if edge else []:
            touched = edges_touched(box(shape), die)
            if edge not in touched:
                edges.append(f"{name} on {touched[0] if touched else 'no edge'}, planned {edge}")
            if shape.getTechLayer().getName() not in EDGE_LAYERS[edge]:
                layers.append(f"{name} on {shape.getTechLayer().getName()}, planned {sorted(EDGE_LAYERS[edge])}")
            middles[name] = ((shape.xMin() + shape.xMax()) / 2 / unit, (shape.yMin() + shape.yMax()) / 2 / unit)
    report("pin edge", edges, "every signal port on its planned edge")
    report("pin layer", layers, "M4 and M6 west and east, M5 and M7 north and south")

    bands = {prefix: [y for name, (x, y) in middles.items() if name.startswith(prefix)] or [0.0]
             for groups in PIN_ORDER.values() for prefix in groups}
    buffer_top = max([inst.getBBox().yMax() / unit for inst in block.getInsts()
                      if inst.getMaster().getName() == BUFFER_MACRO] or [0.0])
    order = [f"{upper} not north of {lower}" for groups in PIN_ORDER.values()
             for upper, lower in zip(groups, groups[1:]) if min(bands[upper]) <= max(bands[lower])]
    if not 0 <= min(bands["s2m_rsp_"]) - buffer_top <= RESPONSE_ABOVE_BUFFERS:
        order.append(f"s2m_rsp_ from {min(bands['s2m_rsp_']):.1f} um over buffer memories up to {buffer_top:.1f} um")
    text = ", ".join(f"{prefix} {min(heights):.1f} to {max(heights):.1f}" for prefix, heights in bands.items())
    report("pin order", order, f"{text} um, north to south, over buffer memories up to {buffer_top:.1f} um")

    offset = middles.get("core_clk", (0.0,))[0] - (die[0] + die[2]) / 2 / unit
    judge("core_clk", "core_clk" in middles and abs(offset) <= CLOCK_MIDDLE,
          f"{offset:+.2f} um from the middle of the south edge", f"limit {CLOCK_MIDDLE} um")


def check_routing(block, settings):
    value = settings.get("MAX_ROUTING_LAYER")
    judge("routing setting", value == TOP_LAYER, f"MAX_ROUTING_LAYER {value}", f"planned {TOP_LAYER}")
    level = block.getDataBase().getTech().findLayer(TOP_LAYER).getRoutingLevel()
    stored = (block.getMaxRoutingLayer(), block.getMaxLayerForClock())
    judge("routing database", stored == (level, level), f"signals up to level {stored[0]}, clocks up to {stored[1]}",
          f"planned {level} ({TOP_LAYER})")


# scan

def driver_of(net):
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return next(iter(ports), None) or next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def source_port(net, cache, clock):
    # a clock passes buffers, inverters and clock gates, a scan enable only buffers
    start = net.getId() if net else None
    if start not in cache:
        for _ in range(64):
            driver = driver_of(net) if net else None
            if not isinstance(driver, odb.dbITerm):
                break
            master = driver.getInst().getMaster().getName()
            pin = "CLK" if clock and master.startswith("ICG") else "A" if PASS_THROUGH.match(master) and (
                clock or not INVERTING.match(master)) else None
            net = driver.getInst().findITerm(pin).getNet() if pin else None
        cache[start] = driver.getName() if isinstance(driver, odb.dbBTerm) else None
    return cache[start]


def trace_chain(block, index):
    """Flops of one chain from scan_in to scan_out, the first problem found, and its inversions."""
    start, end = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
    if start is None or end is None:
        return [], f"chain {index} has no scan_in or scan_out port", 0
    flops, inversions, net = [], 0, end.getNet()
    for _ in range(MAX_CHAIN):
        driver = driver_of(net) if net else None
        if not isinstance(driver, odb.dbITerm):
            if driver and driver.getName() == start.getName():
                return flops[::-1], None, inversions
            return flops[::-1], f"chain {index} ends on {driver.getName() if driver else 'no driver'}", inversions
        inst, master = driver.getInst(), driver.getInst().getMaster().getName()
        pin = "SI" if master.startswith("SDFH") and driver.getMTerm().getName() == "QN" else \
            "A" if PASS_THROUGH.match(master) else None
        if pin is None:
            return flops[::-1], f"chain {index} is driven by {inst.getName()} ({master})", inversions
        flops += [inst] if pin == "SI" else []
        inversions += 1 if pin == "SI" or INVERTING.match(master) else 0
        net = inst.findITerm(pin).getNet()
    return flops[::-1], f"chain {index} does not reach scan_in within {MAX_CHAIN} cells", inversions


def check_scan(block, start=None, added=()):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")]
    traces, clocks, lengths, chains, cache, names = [], [], {}, {}, {}, []
    for index, clock in enumerate(CHAIN_CLOCKS):
        members, problem, _ = trace_chain(block, index)
        names.append([inst.getName() for inst in members or []])
        traces += [problem] if problem else []
        lengths.setdefault(clock, []).append(len(members or []))
        roots = {}
        for inst in members or []:
            chains[inst.getId()] = chains.get(inst.getId(), 0) + 1
            roots.setdefault(source_port(inst.findITerm("CLK").getNet(), cache, True), []).append(inst)
        clocks += [f"chain {index} has {len(insts)} flops on {root} ({insts[0].getName()}), planned {clock}"
                   for root, insts in roots.items() if root != clock]
    report("chains", traces, f"{len(CHAIN_CLOCKS)} chains traced from scan_in to scan_out")
    report("chain clocks", clocks, "chains 0 to 15 on core_clk, 16 on ring_clk, 17 on ref_clk")

    # every flop is on one chain but the two stages of each sync_cell, which stay off them
    cells = {inst.getName().rsplit(".", 1)[0] for inst in flops if ".sync_stage1" in inst.getName()}
    strays = [f"{inst.getName()} is on {chains.get(inst.getId(), 0)} chains" for inst in flops
              if chains.get(inst.getId(), 0) != (inst.getName().rsplit(".", 1)[0] not in cells)]
    report("chain membership", strays, f"{len(chains)} flops on one chain each, {len(flops) - len(chains)} on none")
    text = ", ".join(f"{clock} {min(values)} to {max(values)}" for clock, values in lengths.items())
    if start is None:
        judge("chain balance", all(max(values) - min(values) <= 1 for values in lengths.values()), f"{text} flops",
              "not within one flop")
    else:
        # an ECO keeps every chain of its start database in order and adds only the named flops
        problems, found = [], []
        for index, now in enumerate(names):
            before, problem, _ = trace_chain(start, index)
            problems += [f"start database: {problem}"] if problem else []
            kept = [name for name in now if name not in added]
            if kept != [inst.getName() for inst in before]:
                problems.append(f"chain {index} does not keep the members and order of the start database")
            found += [(name, index, len(before), len(now)) for name in now if name in added]
        problems += [f"{name} is on no chain" for name in added if name not in [entry[0] for entry in found]]
        report("chains against the start", problems, f"{text} flops; every start chain kept, "
               + ", ".join(f"{name} added to chain {index} ({before} to {now} flops)"
                           for name, index, before, now in found))

    cache, enables = {}, {}
    for inst in flops:
        if inst.getMaster().getName().startswith("SDFH"):
            source = source_port(inst.findITerm("SE").getNet(), cache, False)
            enables[source] = enables.get(source, 0) + 1
    report("scan enable", [f"{count} scan flops enabled from {source}" for source, count in enables.items()
                           if source != "scan_en"], f"{sum(enables.values())} scan flops from scan_en")


def read_settings(path):
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        return dict(match.groups() for match in (pattern.match(line.split("#", 1)[0]) for line in handle) if match)


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed or final database")
    parser.add_argument("--floorplan", required=True, help="floorplan database of the same run")
    parser.add_argument("--start", help="start database of an ECO: its chains must be kept, in place of balance")
    parser.add_argument("--added", nargs="*", default=[], help="flops that the ECO adds to the chains")
    parser.add_argument("--region", action="append", default=[], help="a planned placement region, by name")
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        finish(stop.code or 0)

    inputs = []
    paths = ((read_settings, SETTINGS), (read_block, args.placed), (read_block, args.floorplan)) + \
        (((read_block, args.start),) if args.start else ())
    for read, path in paths:
        print(f"reading {os.path.abspath(path)}")
        try:
            inputs.append(read(path))
        except Exception as error:
            inputs.append(None)
            report("setup", [f"cannot read {path}, {type(error).__name__}: {error}"], "")
    settings, block, plan = inputs[:3]
    start = inputs[3] if args.start else None
    if args.start and start is None:
        report("setup", ["the start database could not be read, so its chains were not compared"], "")

    for step, arguments in ((check_floorplan, (block, plan)), (check_macros, (block,)),
                            (check_keepouts, (block, settings)), (check_regions, (block, args.region)), (check_pins, (block,)),
                            (check_routing, (block, settings)), (check_scan, (block, start, args.added))):
        try:
            step(*arguments)
        except Exception as error:
            report(step.__name__, [f"stopped, {type(error).__name__}: {error}"], "")
    print(f"check_placement: {len(misses)} misses")
    finish(1 if misses else 0)


if __name__ == "__main__":
    main()
