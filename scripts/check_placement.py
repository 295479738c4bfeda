#!/usr/bin/env python3
"""Hold the placed database and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

CONFIG = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow/config.mk")

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.05

BUFFER_MACRO = "fakeregfile_64x64"
LOG_MACRO = "fakeregfile_32x46"
EDGE_MARGIN = 14.0
CHANNEL = 12.0
STACK_GAP = (2.0, 4.0)
CORNER_REACH = EDGE_MARGIN + CHANNEL

MAX_LAYER = "M7"
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
PORT_EDGES = [
    (r"m2s_wr_", "west"),
    (r"s2m_rsp_", "west"),
    (r"dram_", "east"),
    (r"ring_", "north"),
    (r"ref_clk$", "north"),
    (r"ref_rst_n$", "north"),
    (r"core_clk$", "south"),
    (r"core_rst_n$", "south"),
    (r"scan_en$", "south"),
    (r"test_mode$", "south"),
    (r"scan_in\[", "south"),
    (r"scan_out\[", "south"),
]
BANDS = ("m2s_wr_", "s2m_rsp_", "dram_wr_", "dram_scrub_", "dram_rd_")
CLOCK_MIDDLE = 10.0
WEST_BAND_GAP = 10.0

CHAINS = 18
CHAIN_ROOTS = ["core_clk"] * 16 + ["ring_clk", "ref_clk"]
SYNC_FIRST = "sync_stage1"
SYNC_STAGES = ("sync_stage1", "sync_stage2")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_STORAGE = re.compile(r"^(DFF|SDFL|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def finish(status):
    # leave through os._exit, because openroad -python turns sys.exit into a traceback and status 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


try:
    import odb
except ImportError:
    if os.environ.get("CHECK_PLACEMENT_REEXEC"):
        print("MISS setup: the odb module is not available even under openroad -python")
        finish(1)
    os.environ["CHECK_PLACEMENT_REEXEC"] = "1"
    try:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])
    except OSError as error:
        print(f"MISS setup: cannot start openroad ({error})")
        finish(1)


misses = []


def miss(section, text):
    misses.append(text)
    print(f"MISS {section}: {text}")


def ok(section, text):
    print(f"ok   {section}: {text}")


def read_settings(path):
    if not os.path.isfile(path):
        return None
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:\?|:)?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        return None
    return db


# geometry

def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def touched_edges(box, outline):
    return [edge for edge, hit in (
        ("west", box[0] <= outline[0]), ("east", box[2] >= outline[2]),
        ("south", box[1] <= outline[1]), ("north", box[3] >= outline[3])) if hit]


def edge_gaps(box, core):
    return {"west": box[0] - core[0], "south": box[1] - core[1], "east": core[2] - box[2], "north": core[3] - box[3]}


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]


def pin_sides(inst):
    box = box_of(inst.getBBox())
    sides = set()
    for iterm in signal_iterms(inst):
        edges = touched_edges(box_of(iterm.getBBox()), box)
        sides.add(edges[0] if edges else "inside")
    return sides


def front_region(box, side, depth, top=None):
    xl, yl, xh, yh = box
    if side == "west":
        return (xl - depth, yl, xl, top if top is not None else yh)
    if side == "east":
        return (xh, yl, xh + depth, top if top is not None else yh)
    if side == "south":
        return (xl, yl - depth, xh, yl)
    return (xl, yh, xh, yh + depth)


# floorplan

def check_floorplan(block):
    section = "floorplan"
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = core.dx() / unit
    height = core.dy() / unit
    if width * height <= 0:
        miss(section, "the core area is empty")
        return

    # scan flops and tie cells count, tap and physical cells do not
    cells = flops = macros = physical = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = (master.getWidth() / unit) * (master.getHeight() / unit)
        kind = master.getType()
        if master.isBlock():
            macros += area
        elif kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or kind.startswith("ENDCAP"):
            physical += area
        else:
            cells += area
            if master.isSequential():
                flops += area
    utilization = (cells + macros) / (width * height)
    text = (f"utilization {100 * utilization:.2f}% = ({cells:.0f} um2 of standard cells, of which "
            f"{flops:.0f} um2 sequential, + {macros:.0f} um2 of macros) / {width * height:.0f} um2 of core; "
            f"{physical:.0f} um2 of tap and physical cells not counted")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss(section, text + f", target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
    else:
        ok(section, text)

    aspect = height / width
    text = f"core {width:.3f} x {height:.3f} um, height/width {aspect:.3f}"
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        miss(section, text + f", target {ASPECT} +- {ASPECT_TOLERANCE}")
    else:
        ok(section, text)


# macros

def on_tracks(block, iterm):
    layer = None
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            if shape.getTechLayer() is not None:
                layer = shape.getTechLayer()
    if layer is None:
        return True
    grid = block.findTrackGrid(layer)
    if grid is None:
        return False
    pin = box_of(iterm.getBBox())
    if layer.getDirection() == "HORIZONTAL":
        centre = (pin[1] + pin[3]) // 2
        patterns = [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
    else:
        centre = (pin[0] + pin[2]) // 2
        patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    return any(origin <= centre and (centre - origin) % step == 0 for origin, count, step in patterns)


def check_macros(block, tech):
    section = "macros"
    unit = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    buffers = [inst for inst in macros if inst.getMaster().getName() == BUFFER_MACRO]
    logs = [inst for inst in macros if inst.getMaster().getName() == LOG_MACRO]
    others = len(macros) - len(buffers) - len(logs)
    if len(buffers) != 9 or len(logs) != 1 or others:
        miss(section, f"{len(buffers)} {BUFFER_MACRO}, {len(logs)} {LOG_MACRO} and {others} other macros, "
             f"expected 9 and 1 and none")
    rows = block.getRows()
    if not rows:
        miss(section, "the database has no placement rows")
        return

    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    grid = tech.getManufacturingGrid() or 1
    boxes = {inst.getName(): box_of(inst.getBBox()) for inst in macros}
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        status = inst.getPlacementStatus()
        if status not in ("FIRM", "LOCKED", "COVER"):
            miss(section, f"{name} is {status}, not fixed")
        if not inside(box, core):
            miss(section, f"{name} at ({box[0] / unit:.3f}, {box[1] / unit:.3f}) is not inside the core")
        if box[0] % grid or box[1] % grid:
            miss(section, f"{name} origin is off the manufacturing grid")
        if (box[0] - core[0]) % site_width:
            miss(section, f"{name} x {box[0] / unit:.3f} is off the site grid "
                 f"({site_width / unit:.3f} um from the core origin)")
        off_track = [iterm.getMTerm().getName() for iterm in signal_iterms(inst) if not on_tracks(block, iterm)]
        if off_track:
            miss(section, f"{name} has {len(off_track)} pins off their routing tracks ({off_track[0]} first)")

        # a gap under one row is taken as flush
        for edge, gap in edge_gaps(box, core).items():
            if row_height <= gap < EDGE_MARGIN * unit:
                miss(section, f"{name} is {gap / unit:.3f} um from the {edge} core edge, "
                     f"neither flush nor {EDGE_MARGIN} um")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                miss(section, f"{first} overlaps {second}")

    if len(buffers) == 9:
        check_buffer_block(buffers, boxes, core, unit)
    for inst in logs:
        check_log_memory(inst, boxes, core, unit)


def check_buffer_block(buffers, boxes, core, unit):
    section = "macros"
    columns = []
    for inst in sorted(buffers, key=lambda inst: boxes[inst.getName()][0]):
        box = boxes[inst.getName()]
        if columns and box[0] < max(boxes[member.getName()][2] for member in columns[-1]):
            columns[-1].append(inst)
        else:
            columns.append([inst])
    shape = [len(column) for column in columns]
    if shape != [3, 3, 3]:
        miss(section, f"buffer memories stand in columns of {shape}, expected three columns of three")

    for column in columns:
        stack = sorted(column, key=lambda inst: boxes[inst.getName()][1])
        for lower, upper in zip(stack, stack[1:]):
            gap = (boxes[upper.getName()][1] - boxes[lower.getName()][3]) / unit
            if not STACK_GAP[0] <= gap <= STACK_GAP[1]:
                miss(section, f"{lower.getName()} to {upper.getName()} gap {gap:.3f} um, "
                     f"expected {STACK_GAP[0]} to {STACK_GAP[1]}")

    members = [boxes[inst.getName()] for inst in buffers]
    outline = (min(box[0] for box in members), min(box[1] for box in members),
               max(box[2] for box in members), max(box[3] for box in members))
    west = (outline[0] - core[0]) / unit
    south = (outline[1] - core[1]) / unit
    in_quadrant = outline[0] + outline[2] < core[0] + core[2] and outline[1] + outline[3] < core[1] + core[3]
    text = (f"buffer block {(outline[2] - outline[0]) / unit:.2f} x {(outline[3] - outline[1]) / unit:.2f} um, "
            f"{west:.2f} um from the west and {south:.2f} um from the south core edge")
    if west > CORNER_REACH or south > CORNER_REACH or not in_quadrant:
        miss(section, text + ", not in the south-west corner")
    else:
        ok(section, text)

    # pins face a west or east channel that runs up to the top of the block and opens north
    faces = set()
    for inst in buffers:
        name = inst.getName()
        sides = pin_sides(inst)
        faces |= sides
        if len(sides) != 1 or not sides <= {"west", "east"}:
            miss(section, f"{name} ({inst.getOrient()}) pins are on {sorted(sides)}, "
                 f"expected a west or east edge so that the channel opens north")
            continue
        side = next(iter(sides))
        front = front_region(boxes[name], side, int(CHANNEL * unit), top=outline[3])
        blocked = [other for other in boxes if other != name and overlap(front, boxes[other])]
        if not inside(front, core) or blocked:
            miss(section, f"{name} ({inst.getOrient()}) pins face {side} into "
                 f"{blocked[0] if blocked else 'the core edge'}, no {CHANNEL} um channel open to the north")
    ok(section, f"buffer memories {shape} by column, pin sides {sorted(faces)}")


def check_log_memory(inst, boxes, core, unit):
    section = "macros"
    name = inst.getName()
    box = boxes[name]
    nearest = min(edge_gaps(box, core).values())
    if nearest < EDGE_MARGIN * unit:
        miss(section, f"log memory {name} is {nearest / unit:.3f} um from a core edge, "
             f"expected at least {EDGE_MARGIN}")
    sides = pin_sides(inst)
    if len(sides) != 1 or "inside" in sides:
        miss(section, f"{name} pins are on {sorted(sides)}, expected one edge")
        return
    side = next(iter(sides))
    front = front_region(box, side, int(CHANNEL * unit))
    blocked = [other for other in boxes if other != name and overlap(front, boxes[other])]
    if not inside(front, core) or blocked:
        miss(section, f"{name} ({inst.getOrient()}) pins face {side} into "
             f"{'a macro' if blocked else 'the core edge'} within {CHANNEL} um")
    else:
        ok(section, f"log memory {name} {inst.getOrient()}, pins face {side}, "
           f"{nearest / unit:.1f} um from the nearest core edge")


def check_keepouts(block, settings):
    section = "keepout"
    unit = block.getDbUnitsPerMicron()
    try:
        keep_x = round(float(settings["MACRO_ROWS_HALO_X"]) * unit)
        keep_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * unit)
    except (KeyError, ValueError):
        miss(section, "no macro keep-out setting (MACRO_ROWS_HALO_X/Y) in the flow")
        return
    if keep_x <= 0 or keep_y <= 0:
        miss(section, f"macro keep-out {keep_x / unit} x {keep_y / unit} um is not positive")
        return

    rows = [box_of(row.getBBox()) for row in block.getRows()]
    blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [(inst.getName(), box_of(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for inst in macros:
        name = inst.getName()
        box = box_of(inst.getBBox())
        keep = (box[0] - keep_x, box[1] - keep_y, box[2] + keep_x, box[3] + keep_y)
        halo = inst.getHalo()
        if halo is not None and halo.xMin() >= keep_x and halo.yMin() >= keep_y:
            continue
        if any(inside(keep, blockage) for blockage in blockages):
            continue
        intruding = [row for row in rows if overlap(row, keep)]
        if intruding:
            miss(section, f"{name}: {len(intruding)} rows reach into the {keep_x / unit} x {keep_y / unit} um "
                 f"keep-out and it has no halo or blockage")
        cell = next((cell for cell, cell_box in cells if overlap(cell_box, keep)), None)
        if cell is not None:
            miss(section, f"{name}: cell {cell} sits in the keep-out")
    ok(section, f"keep-out {keep_x / unit} x {keep_y / unit} um around {len(macros)} macros")


# pins

def check_pins(block):
    section = "pins"
    unit = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    counts = {}
    bands = {}
    wrong = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        edge = next((edge for prefix, edge in PORT_EDGES if re.match(prefix, name)), None)
        if edge is None:
            wrong.setdefault("ports with no edge in the plan", []).append(name)
            continue
        shapes = [(shape.getTechLayer(), box_of(shape)) for bpin in bterm.getBPins()
                  if bpin.getPlacementStatus() not in ("NONE", "UNPLACED") for shape in bpin.getBoxes()]
        if not shapes:
            wrong.setdefault("ports not placed", []).append(name)
            continue
        for layer, box in shapes:
            edges = touched_edges(box, die)
            if edge not in edges:
                wrong.setdefault(f"ports off the {edge} edge", []).append(
                    f"{name} on {edges[0] if edges else 'no edge'}")
            if layer is None or layer.getName() not in EDGE_LAYERS[edge]:
                wrong.setdefault(f"{edge} ports not on {'/'.join(sorted(EDGE_LAYERS[edge]))}", []).append(
                    f"{name} on {layer.getName() if layer else 'no layer'}")
            counts[edge] = counts.get(edge, 0) + 1
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            prefix = next((prefix for prefix in BANDS if name.startswith(prefix)), None)
            if prefix:
                bands.setdefault(prefix, []).append(middle[1] / unit)
            if name == "core_clk":
                offset = (middle[0] - (die[0] + die[2]) / 2) / unit
                if abs(offset) > CLOCK_MIDDLE:
                    miss(section, f"core_clk is {offset:.2f} um from the middle of the south edge, "
                         f"expected within {CLOCK_MIDDLE}")
                else:
                    ok(section, f"core_clk {offset:+.2f} um from the middle of the south edge")

    for label, names in wrong.items():
        miss(section, f"{len(names)} {label}: {', '.join(names[:4])}{' ...' if len(names) > 4 else ''}")
    ok(section, "ports by edge " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in EDGE_LAYERS))
    check_pin_bands(block, bands)


def check_pin_bands(block, bands):
    section = "pins"
    unit = block.getDbUnitsPerMicron()
    for prefix in BANDS:
        if prefix not in bands:
            miss(section, f"no {prefix} ports placed")
    if len(bands) < len(BANDS):
        return
    s2m, m2s, write, scrub, read = ((min(bands[prefix]), max(bands[prefix])) for prefix in
                                    ("s2m_rsp_", "m2s_wr_", "dram_wr_", "dram_scrub_", "dram_rd_"))

    buffers = [inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().getName() == BUFFER_MACRO]
    if buffers:
        above = s2m[0] - max(buffers) / unit
        if not 0 <= above <= WEST_BAND_GAP:
            miss(section, f"s2m_rsp_ pins start {above:.2f} um above the buffer memories, "
                 f"expected 0 to {WEST_BAND_GAP}")
    else:
        miss(section, "no buffer memories to order the west edge against")
    if m2s[0] <= s2m[1]:
        miss(section, f"m2s_wr_ pins ({m2s[0]:.1f} to {m2s[1]:.1f} um) are not above the s2m_rsp_ pins "
             f"({s2m[0]:.1f} to {s2m[1]:.1f} um)")
    if not (write[0] > scrub[1] and scrub[0] > read[1]):
        miss(section, f"east edge order: dram_wr_ {write[0]:.1f}-{write[1]:.1f}, dram_scrub_ "
             f"{scrub[0]:.1f}-{scrub[1]:.1f}, dram_rd_ {read[0]:.1f}-{read[1]:.1f} um, expected north to south")
    ok(section, f"west s2m_rsp_ {s2m[0]:.1f}-{s2m[1]:.1f}, m2s_wr_ {m2s[0]:.1f}-{m2s[1]:.1f} um; east dram_wr_ "
       f"{write[0]:.1f}-{write[1]:.1f}, dram_scrub_ {scrub[0]:.1f}-{scrub[1]:.1f}, dram_rd_ "
       f"{read[0]:.1f}-{read[1]:.1f} um")


def check_port_nets(block):
    # a netlist written from the database would short such a net onto the port of the same name
    stale = []
    for bterm in block.getBTerms():
        namesake = block.findNet(bterm.getName())
        if namesake is not None and bterm.getNet() is not None and namesake.getId() != bterm.getNet().getId():
            stale.append(bterm.getName())
    if stale:
        miss("pins", f"{len(stale)} nets keep the name of a port they no longer reach, so a netlist written "
             f"from this database shorts them onto the port: {', '.join(stale[:4])}")


# routing layers

def check_routing(block, tech, settings):
    section = "routing"
    value = settings.get("MAX_ROUTING_LAYER")
    if value is None:
        miss(section, "MAX_ROUTING_LAYER is not set in the flow")
    elif value != MAX_LAYER:
        miss(section, f"MAX_ROUTING_LAYER is {value}, expected {MAX_LAYER}")
    else:
        ok(section, f"MAX_ROUTING_LAYER {value} in the flow settings")
    top = tech.findLayer(MAX_LAYER)
    if top is None:
        miss(section, f"no layer {MAX_LAYER}")
        return
    level = top.getRoutingLevel()
    stored = block.getMaxRoutingLayer()
    if stored and stored != level:
        miss(section, f"the database routes signals up to level {stored}, expected {level}")
    elif stored:
        ok(section, f"database routing layers up to {MAX_LAYER}")

    high = []
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > level:
                high.append(net.getName())
                break
    if high:
        miss(section, f"{len(high)} signal nets routed above {MAX_LAYER}: {', '.join(sorted(high)[:4])}")

    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    pins = []
    for name, master in sorted(masters.items()):
        for mterm in master.getMTerms():
            layers = [shape.getTechLayer() for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
            if mterm.getSigType() == "SIGNAL" and any(layer and layer.getRoutingLevel() > level for layer in layers):
                pins.append(f"{name}/{mterm.getName()}")
    if pins:
        miss(section, f"signal pins above {MAX_LAYER}: {', '.join(pins[:4])}")


# scan

def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# the driver reached by following a net back through every cell for which through() names an input pin
def source_of(net, through, cache=None):
    path = []
    driver = None
    for _ in range(256):
        if net is None:
            driver = None
            break
        if cache is not None and net.getId() in cache:
            driver = cache[net.getId()]
            break
        path.append(net.getId())
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            break
        pin = through(driver.getInst().getMaster().getName())
        if pin is None:
            break
        net = driver.getInst().findITerm(pin).getNet()
    if cache is not None:
        for key in path:
            cache[key] = driver
    return driver


def through_buffers(master):
    return "A" if PASS_THROUGH.match(master) else None


def through_clock_cells(master):
    return "CLK" if master.startswith("ICG") else through_buffers(master)


def through_non_inverting(master):
    return None if INVERTING.match(master) else through_buffers(master)


def port_name(driver):
    return driver.getName() if isinstance(driver, odb.dbBTerm) else None


# flops from scan_in to scan_out, the first problem found and the count of inversions
def trace_chain(block, index):
    out_port = block.findBTerm(f"scan_out[{index}]")
    in_port = block.findBTerm(f"scan_in[{index}]")
    if out_port is None or in_port is None:
        return None, f"no scan_in[{index}] or scan_out[{index}] port", 0
    flops = []
    inversions = 0
    net = out_port.getNet()
    seen = set()
    while True:
        if net is None:
            return flops[::-1], f"chain {index} is open after {len(flops)} flops from scan_out", inversions
        driver = driver_of(net)
        if driver is None:
            return flops[::-1], (f"chain {index}: net {net.getName()} has no driver after {len(flops)} flops "
                                 f"from scan_out"), inversions
        if isinstance(driver, odb.dbBTerm):
            if driver.getName() != in_port.getName():
                return flops[::-1], f"chain {index} starts at port {driver.getName()}", inversions
            return flops[::-1], None, inversions
        inst = driver.getInst()
        if inst.getId() in seen:
            return flops[::-1], f"chain {index} loops at {inst.getName()}", inversions
        seen.add(inst.getId())
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and driver.getMTerm().getName() == "QN":
            flops.append(inst)
            inversions += 1
            net = inst.findITerm("SI").getNet()
        elif PASS_THROUGH.match(master):
            if INVERTING.match(master):
                inversions += 1
            net = inst.findITerm("A").getNet()
        else:
            return flops[::-1], (f"chain {index}: {inst.getName()} ({master}) drives the chain "
                                 f"after {len(flops)} flops from scan_out"), inversions


def scan_flops_of(block):
    return {inst.getId(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}


def check_scan_ports(block):
    names = [bterm.getName() for bterm in block.getBTerms()]
    scan_ins = [name for name in names if re.match(r"scan_in\[\d+\]$", name)]
    scan_outs = [name for name in names if re.match(r"scan_out\[\d+\]$", name)]
    if len(scan_ins) != CHAINS or len(scan_outs) != CHAINS:
        miss("scan", f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports, expected {CHAINS}")


def check_chains(block):
    section = "scan"
    scan_flops = scan_flops_of(block)
    if not scan_flops:
        miss(section, "no scan flops")
        return

    clock_roots = {}
    membership = {}
    lengths = {}
    for index in range(CHAINS):
        flops, problem, inversions = trace_chain(block, index)
        if problem:
            miss(section, problem)
        if flops is None:
            continue
        for inst in flops:
            membership.setdefault(inst.getId(), []).append(index)
        if not flops:
            miss(section, f"chain {index} holds no flop")
            continue
        lengths[index] = len(flops)

        expected = CHAIN_ROOTS[index]
        roots = {}
        for inst in flops:
            root = port_name(source_of(inst.findITerm("CLK").getNet(), through_clock_cells, clock_roots))
            roots.setdefault(root or "none", []).append(inst.getName())
        if set(roots) != {expected}:
            detail = "; ".join(f"{len(names)} on {root} ({names[0]})" for root, names in roots.items()
                               if root != expected)
            miss(section, f"chain {index} should stay on {expected}: {detail}")
        if SYNC_FIRST in flops[-1].getName():
            miss(section, f"chain {index} ends on a synchronizer's first stage {flops[-1].getName()}")
        if not problem:
            ok(section, f"chain {index} on {expected}: {len(flops)} flops, {inversions} inversions")

    missing = [inst.getName() for key, inst in scan_flops.items() if key not in membership]
    repeated = [scan_flops[key].getName() for key, chains in membership.items() if len(chains) > 1]
    if missing:
        miss(section, f"{len(missing)} of {len(scan_flops)} scan flops on no chain: {', '.join(missing[:4])}")
    if repeated:
        miss(section, f"{len(repeated)} scan flops on more than one chain: {', '.join(repeated[:4])}")

    by_domain = {}
    for index, length in lengths.items():
        by_domain.setdefault(CHAIN_ROOTS[index], []).append(length)
    for root, values in by_domain.items():
        text = f"{root} chains {len(values)}, length {min(values)} to {max(values)}"
        if max(values) - min(values) > 1:
            miss(section, text + ", not balanced within one flop")
        else:
            ok(section, text)


def check_scan_enable(block):
    sources = {}
    cache = {}
    for inst in scan_flops_of(block).values():
        source = port_name(source_of(inst.findITerm("SE").getNet(), through_non_inverting, cache))
        sources[source] = sources.get(source, 0) + 1
    wrong = [f"{count} from {source}" for source, count in sources.items() if source != "scan_en"]
    if wrong:
        miss("scan", "scan enable not from scan_en: " + ", ".join(wrong))


def check_synchronizers(block):
    section = "scan"
    scan_flops = scan_flops_of(block)
    plain_flops = [inst for inst in block.getInsts() if PLAIN_STORAGE.match(inst.getMaster().getName())]

    # a second stage is known by its name or as the flop that a first stage feeds
    def synchronizer(inst):
        if any(stage in inst.getName() for stage in SYNC_STAGES):
            return True
        data = inst.findITerm("D")
        driver = source_of(data.getNet(), through_buffers) if data is not None else None
        if driver is None or isinstance(driver, odb.dbBTerm):
            return False
        source = driver.getInst()
        return source.getMaster().isSequential() and SYNC_FIRST in source.getName()

    plain = [f"{inst.getName()} ({inst.getMaster().getName()})" for inst in plain_flops if not synchronizer(inst)]
    if plain:
        miss(section, f"{len(plain)} plain flops outside synchronizers: {', '.join(plain[:4])}")
    scanned = sorted(inst.getName() for inst in scan_flops.values() if synchronizer(inst))
    if scanned:
        miss(section, f"{len(scanned)} synchronizer stages, found by name or as the flop fed by a first stage, "
             f"are scan flops: {', '.join(scanned[:4])}{' ...' if len(scanned) > 4 else ''}")
    ok(section, f"{len(scan_flops)} scan flops, {len(plain_flops) - len(plain)} synchronizer stages left as plain flops")


def check_undriven(block):
    undriven = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        loads = any(iterm.isInputSignal() for iterm in net.getITerms())
        outputs = any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms())
        if (loads or outputs) and driver_of(net) is None:
            undriven.append(net.getName())
    if undriven:
        miss("scan", f"{len(undriven)} nets with loads and no driver: {', '.join(undriven[:4])}")


def check_all(placed, floorplan, settings):
    block = placed.getChip().getBlock()
    tech = placed.getTech()
    steps = [
        ("macros", check_macros, (block, tech)),
        ("keepout", check_keepouts, (block, settings)),
        ("pins", check_pins, (block,)),
        ("pins", check_port_nets, (block,)),
        ("routing", check_routing, (block, tech, settings)),
        ("scan", check_scan_ports, (block,)),
        ("scan", check_chains, (block,)),
        ("scan", check_scan_enable, (block,)),
        ("scan", check_synchronizers, (block,)),
        ("scan", check_undriven, (block,)),
    ]
    if floorplan is None:
        miss("floorplan", "no floorplan-stage database")
    else:
        steps.insert(0, ("floorplan", check_floorplan, (floorplan.getChip().getBlock(),)))
    for section, step, arguments in steps:
        try:
            step(*arguments)
        except Exception as error:
            miss(section, f"the check stopped: {type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed database")
    parser.add_argument("--floorplan", required=True, help="floorplan-stage database")
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        finish(stop.code or 0)
    print(f"placed database {os.path.abspath(args.placed)}")
    print(f"floorplan database {os.path.abspath(args.floorplan)}")
    print(f"flow settings {CONFIG}")

    settings = read_settings(CONFIG)
    if settings is None:
        miss("setup", f"no flow settings {CONFIG}")
        settings = {}
    placed = load(args.placed)
    if placed is None:
        miss("setup", f"no placed database {args.placed}")
    else:
        check_all(placed, load(args.floorplan), settings)
    print(f"check_placement: {len(misses)} misses")
    finish(1 if misses else 0)


if __name__ == "__main__":
    main()
