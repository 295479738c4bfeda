#!/usr/bin/env python3
"""Hold the placed database and the flow settings to the floorplan and scan targets.

Each miss is printed as one MISS line and the exit status is then 1. A
database, setting or port that cannot be found is a miss too. Utilization
counts every standard cell of the floorplan-stage database (scan flops and
tie cells included, tap and filler cells not) plus the macros, over the core.

With --self-test the database is read again for each case below, changed in
memory only, and the named section must report a new miss:

  macros     a buffer memory moved onto its neighbour
  macros     a buffer memory mirrored so that its pins face a neighbour or the core edge
  macros     the log memory moved 5 um from the core edge that its pins face
  keepout    a row added inside the log memory keep-out
  pins       m2s_wr_valid moved to the east edge
  pins       ring_in_valid raised to M8
  routing    MAX_ROUTING_LAYER read as M8
  floorplan  the core shrunk by a tenth
  scan       scan_in[3] cut from its chain
  scan       a flop of the ring chain clocked from core_clk
  scan       the last flop of chain 17 renamed as a synchronizer's first stage
  scan       a plain flop added outside the synchronizers
  scan       a scan flop added behind a synchronizer's first stage
"""

import argparse
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(REPO, "build/flow/results/asap7/northing_ecc/base")
CONFIG = os.path.join(REPO, "flow/config.mk")
PLACED_STAGES = ["3_place.odb", "3_5_place_dp.odb", "3_4_place_resized.odb", "3_3_place_gp.odb"]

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
CLOCK_MIDDLE = 10.0
WEST_BAND_GAP = 10.0
MAX_LAYER = "M7"

CHAINS = 18
CHAIN_ROOTS = ["core_clk"] * 16 + ["ring_clk", "ref_clk"]
SYNC_FIRST = "sync_stage1"
SYNC_STAGES = ("sync_stage1", "sync_stage2")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_STORAGE = re.compile(r"^(DFF|SDFL|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def reexec_under_openroad():
    if os.environ.get("CHECK_PLACEMENT_REEXEC"):
        print("MISS setup: the odb module is not available even under openroad -python")
        sys.exit(1)
    os.environ["CHECK_PLACEMENT_REEXEC"] = "1"
    sys.stdout.flush()
    try:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])
    except OSError as error:
        print(f"MISS setup: cannot start openroad ({error})")
        sys.exit(1)


try:
    import odb
except ImportError:
    reexec_under_openroad()


def finish(status):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def read_settings(path):
    settings = {}
    if not os.path.isfile(path):
        return None
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:\?|:)?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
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


class Report:
    def __init__(self, quiet=False):
        self.misses = []
        self.quiet = quiet

    def miss(self, section, text):
        self.misses.append((section, text))
        if not self.quiet:
            print(f"MISS {section}: {text}")

    def note(self, section, text):
        if not self.quiet:
            print(f"ok   {section}: {text}")


class Geometry:
    def __init__(self, block):
        self.block = block
        self.unit = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        self.die = block.getDieArea()

    def um(self, value):
        return value / self.unit


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]


# floorplan

def check_floorplan(floorplan_db, report):
    section = "floorplan"
    if floorplan_db is None:
        report.miss(section, "no floorplan-stage database")
        return
    block = floorplan_db.getChip().getBlock()
    geometry = Geometry(block)
    core = geometry.core
    core_area = geometry.um(core.dx()) * geometry.um(core.dy())
    if core_area <= 0:
        report.miss(section, "the core area is empty")
        return

    cells = 0.0
    flops = 0.0
    macros = 0.0
    taps = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = geometry.um(master.getWidth()) * geometry.um(master.getHeight())
        kind = master.getType()
        if master.isBlock():
            macros += area
        elif kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or kind.startswith("ENDCAP"):
            taps += area
        else:
            cells += area
            if master.isSequential():
                flops += area
    utilization = (cells + macros) / core_area
    text = (f"utilization {100 * utilization:.2f}% = ({cells:.0f} um2 of standard cells, of which "
            f"{flops:.0f} um2 sequential, + {macros:.0f} um2 of macros) / {core_area:.0f} um2 of core; "
            f"{taps:.0f} um2 of tap and physical cells not counted")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        report.miss(section, text + f", target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
    else:
        report.note(section, text)

    width = geometry.um(core.dx())
    height = geometry.um(core.dy())
    aspect = height / width
    text = f"core {width:.3f} x {height:.3f} um, height/width {aspect:.3f}"
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        report.miss(section, text + f", target {ASPECT} +- {ASPECT_TOLERANCE}")
    else:
        report.note(section, text)


# macros

def pin_side(inst):
    box = box_of(inst.getBBox())
    sides = set()
    for iterm in signal_iterms(inst):
        pin = box_of(iterm.getBBox())
        touching = [name for name, hit in (
            ("west", pin[0] <= box[0]), ("east", pin[2] >= box[2]),
            ("south", pin[1] <= box[1]), ("north", pin[3] >= box[3])) if hit]
        sides.update(touching[:1] if touching else ["inside"])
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
    return any((centre - origin) % step == 0 and origin <= centre for origin, count, step in patterns)


def check_macros(db, report, settings, legalized):
    section = "macros"
    block = db.getChip().getBlock()
    tech = db.getTech()
    geometry = Geometry(block)
    unit = geometry.unit
    core = box_of(geometry.core)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    buffers = [inst for inst in macros if inst.getMaster().getName() == BUFFER_MACRO]
    logs = [inst for inst in macros if inst.getMaster().getName() == LOG_MACRO]
    others = [inst for inst in macros if inst not in buffers and inst not in logs]
    if len(buffers) != 9 or len(logs) != 1 or others:
        report.miss(section, f"{len(buffers)} {BUFFER_MACRO}, {len(logs)} {LOG_MACRO} and {len(others)} other macros, "
                    f"expected 9 and 1 and none")
    if not macros:
        return

    rows = [box_of(row.getBBox()) for row in block.getRows()]
    site_width = block.getRows()[0].getSite().getWidth() if rows else 0
    row_height = block.getRows()[0].getSite().getHeight() if rows else 0
    grid = tech.getManufacturingGrid() or 1
    boxes = {inst.getName(): box_of(inst.getBBox()) for inst in macros}

    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        status = inst.getPlacementStatus()
        if status not in ("FIRM", "LOCKED", "COVER"):
            report.miss(section, f"{name} is {status}, not fixed")
        if not inside(box, core):
            report.miss(section, f"{name} at ({box[0] / unit:.3f}, {box[1] / unit:.3f}) is not inside the core")
        if box[0] % grid or box[1] % grid:
            report.miss(section, f"{name} origin is off the manufacturing grid")
        if site_width and (box[0] - core[0]) % site_width:
            report.miss(section, f"{name} x {box[0] / unit:.3f} is off the site grid "
                        f"({site_width / unit:.3f} um from the core origin)")
        off_track = [iterm.getMTerm().getName() for iterm in signal_iterms(inst) if not on_tracks(block, iterm)]
        if off_track:
            report.miss(section, f"{name} has {len(off_track)} pins off their routing tracks ({off_track[0]} first)")

        gaps = {"west": box[0] - core[0], "south": box[1] - core[1], "east": core[2] - box[2], "north": core[3] - box[3]}
        for edge, gap in gaps.items():
            if row_height <= gap < EDGE_MARGIN * unit:
                report.miss(section, f"{name} is {gap / unit:.3f} um from the {edge} core edge, "
                            f"neither flush nor {EDGE_MARGIN} um")

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                report.miss(section, f"{first} overlaps {second}")

    if len(buffers) == 9:
        check_buffer_block(buffers, boxes, core, unit, report)
    for inst in logs:
        box = boxes[inst.getName()]
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        if min(gaps) < EDGE_MARGIN * unit:
            report.miss(section, f"log memory {inst.getName()} is {min(gaps) / unit:.3f} um from a core edge, "
                        f"expected at least {EDGE_MARGIN}")
        sides = pin_side(inst)
        if len(sides) != 1 or "inside" in sides:
            report.miss(section, f"{inst.getName()} pins are on {sorted(sides)}, expected one edge")
            continue
        side = sides.pop()
        front = front_region(box, side, int(CHANNEL * unit))
        blocked = [other for other in names if other != inst.getName() and overlap(front, boxes[other])]
        if not inside(front, core) or blocked:
            report.miss(section, f"{inst.getName()} ({inst.getOrient()}) pins face {side} into "
                        f"{'a macro' if blocked else 'the core edge'} within {CHANNEL} um")
        else:
            report.note(section, f"log memory {inst.getName()} {inst.getOrient()}, pins face {side}, "
                        f"{min(gaps) / unit:.1f} um from the nearest core edge")

    check_keepouts(block, macros, boxes, rows, core, unit, settings, report, legalized)


def check_buffer_block(buffers, boxes, core, unit, report):
    section = "macros"
    ordered = sorted(buffers, key=lambda inst: boxes[inst.getName()][0])
    columns = []
    for inst in ordered:
        box = boxes[inst.getName()]
        if columns and box[0] < max(boxes[member.getName()][2] for member in columns[-1]):
            columns[-1].append(inst)
        else:
            columns.append([inst])
    shape = [len(column) for column in columns]
    if shape != [3, 3, 3]:
        report.miss(section, f"buffer memories stand in columns of {shape}, expected three columns of three")

    for column in columns:
        stack = sorted(column, key=lambda inst: boxes[inst.getName()][1])
        for lower, upper in zip(stack, stack[1:]):
            gap = (boxes[upper.getName()][1] - boxes[lower.getName()][3]) / unit
            if not STACK_GAP[0] <= gap <= STACK_GAP[1]:
                report.miss(section, f"{lower.getName()} to {upper.getName()} gap {gap:.3f} um, "
                            f"expected {STACK_GAP[0]} to {STACK_GAP[1]}")

    block_box = (min(boxes[i.getName()][0] for i in buffers), min(boxes[i.getName()][1] for i in buffers),
                 max(boxes[i.getName()][2] for i in buffers), max(boxes[i.getName()][3] for i in buffers))
    west = (block_box[0] - core[0]) / unit
    south = (block_box[1] - core[1]) / unit
    centre = ((block_box[0] + block_box[2]) / 2, (block_box[1] + block_box[3]) / 2)
    in_quadrant = centre[0] < (core[0] + core[2]) / 2 and centre[1] < (core[1] + core[3]) / 2
    text = (f"buffer block {(block_box[2] - block_box[0]) / unit:.2f} x {(block_box[3] - block_box[1]) / unit:.2f} um, "
            f"{west:.2f} um from the west and {south:.2f} um from the south core edge")
    if west > CORNER_REACH or south > CORNER_REACH or not in_quadrant:
        report.miss(section, text + ", not in the south-west corner")
    else:
        report.note(section, text)

    others = [name for name in boxes]
    for inst in buffers:
        name = inst.getName()
        box = boxes[name]
        sides = pin_side(inst)
        if len(sides) != 1 or not sides <= {"west", "east"}:
            report.miss(section, f"{name} ({inst.getOrient()}) pins are on {sorted(sides)}, "
                        f"expected a west or east edge so that the channel opens north")
            continue
        side = next(iter(sides))
        front = front_region(box, side, int(CHANNEL * unit), top=block_box[3])
        blocked = [other for other in others if other != name and overlap(front, boxes[other])]
        if not inside(front, core) or blocked:
            report.miss(section, f"{name} ({inst.getOrient()}) pins face {side} into "
                        f"{blocked[0] if blocked else 'the core edge'}, no {CHANNEL} um channel open to the north")
    report.note(section, f"buffer memories {shape} by column, pin sides "
                f"{sorted(set(next(iter(pin_side(i))) for i in buffers))}")


def check_keepouts(block, macros, boxes, rows, core, unit, settings, report, legalized):
    section = "keepout"
    halo_x = settings.get("MACRO_ROWS_HALO_X")
    halo_y = settings.get("MACRO_ROWS_HALO_Y")
    if halo_x is None or halo_y is None:
        place_halo = settings.get("MACRO_PLACE_HALO", "").split()
        if len(place_halo) == 2:
            halo_x, halo_y = place_halo
    try:
        keep_x = round(float(halo_x) * unit)
        keep_y = round(float(halo_y) * unit)
    except (TypeError, ValueError):
        report.miss(section, "no macro keep-out setting (MACRO_ROWS_HALO_X/Y or MACRO_PLACE_HALO) in the flow")
        return
    if keep_x <= 0 or keep_y <= 0:
        report.miss(section, f"macro keep-out {keep_x / unit} x {keep_y / unit} um is not positive")
        return

    blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
    cells = []
    if legalized:
        cells = [(inst.getName(), box_of(inst.getBBox())) for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()]
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        halo = inst.getHalo()
        keep = (box[0] - keep_x, box[1] - keep_y, box[2] + keep_x, box[3] + keep_y)
        if halo is not None and halo.xMin() >= keep_x and halo.yMin() >= keep_y:
            continue
        if any(inside(keep, blockage) for blockage in blockages):
            continue
        intruding = [row for row in rows if overlap(row, keep)]
        if intruding:
            report.miss(section, f"{name}: {len(intruding)} rows reach into the {keep_x / unit} x {keep_y / unit} um "
                        f"keep-out and it has no halo or blockage")
        for cell, cell_box in cells:
            if overlap(cell_box, keep):
                report.miss(section, f"{name}: cell {cell} sits in the keep-out")
                break
    report.note(section, f"keep-out {keep_x / unit} x {keep_y / unit} um around {len(macros)} macros"
                + ("" if legalized else ", cells not checked before detailed placement"))


# pins

def pin_edge(box, die):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    return edges


def check_pins(db, report):
    section = "pins"
    block = db.getChip().getBlock()
    tech = db.getTech()
    geometry = Geometry(block)
    unit = geometry.unit
    die = box_of(geometry.die)
    top = tech.findLayer(MAX_LAYER)
    top_level = top.getRoutingLevel() if top is not None else 0
    if not top_level:
        report.miss(section, f"no routing layer {MAX_LAYER} in the technology")

    bands = {}
    counts = {}
    misses = {}

    def collect(key, text):
        misses.setdefault(key, []).append(text)

    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        rule = next((edge for prefix, edge in PORT_EDGES if re.match(prefix, name)), None)
        if rule is None:
            collect("rule", name)
            continue
        shapes = []
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            for shape in bpin.getBoxes():
                shapes.append((shape.getTechLayer(), box_of(shape)))
        if not shapes:
            collect("unplaced", name)
            continue
        for layer, box in shapes:
            edges = pin_edge(box, die)
            if rule not in edges:
                collect(f"edge {rule}", f"{name} on {edges[0] if edges else 'no edge'}")
            if layer is None or layer.getName() not in EDGE_LAYERS[rule]:
                collect(f"layer {rule}", f"{name} on {layer.getName() if layer else 'no layer'}")
            if layer is not None and top_level and layer.getRoutingLevel() > top_level:
                collect("above", f"{name} on {layer.getName()}")
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            counts[rule] = counts.get(rule, 0) + 1
            for prefix in ("m2s_wr_", "s2m_rsp_", "dram_wr_", "dram_scrub_", "dram_rd_"):
                if name.startswith(prefix):
                    bands.setdefault(prefix, []).append(centre[1])
            if name == "core_clk":
                offset = (centre[0] - (die[0] + die[2]) / 2) / unit
                if abs(offset) > CLOCK_MIDDLE:
                    report.miss(section, f"core_clk is {offset:.2f} um from the middle of the south edge, "
                                f"expected within {CLOCK_MIDDLE}")
                else:
                    report.note(section, f"core_clk {offset:+.2f} um from the middle of the south edge")

    stale = []
    for bterm in block.getBTerms():
        namesake = block.findNet(bterm.getName())
        if namesake is not None and bterm.getNet() is not None and namesake.getId() != bterm.getNet().getId():
            stale.append(bterm.getName())
    if stale:
        report.miss(section, f"{len(stale)} nets keep the name of a port they no longer reach, so a netlist written "
                    f"from this database shorts them onto the port: {', '.join(stale[:4])}")

    labels = {
        "rule": "ports with no edge in the plan",
        "unplaced": "ports not placed",
        "above": f"ports above {MAX_LAYER}",
    }
    for key, names in sorted(misses.items()):
        if key.startswith("edge"):
            label = f"ports off the {key.split()[1]} edge"
        elif key.startswith("layer"):
            label = f"{key.split()[1]} ports not on {'/'.join(sorted(EDGE_LAYERS[key.split()[1]]))}"
        else:
            label = labels[key]
        report.miss(section, f"{len(names)} {label}: {', '.join(names[:4])}{' ...' if len(names) > 4 else ''}")
    report.note(section, "ports by edge " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in EDGE_LAYERS))

    for prefix in ("m2s_wr_", "s2m_rsp_", "dram_wr_", "dram_scrub_", "dram_rd_"):
        if prefix not in bands:
            report.miss(section, f"no {prefix} ports placed")
    if len(bands) < 5:
        return

    def span(prefix):
        return min(bands[prefix]) / unit, max(bands[prefix]) / unit

    macros = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == BUFFER_MACRO]
    s2m = span("s2m_rsp_")
    m2s = span("m2s_wr_")
    if macros:
        block_top = max(box[3] for box in macros) / unit
        if not 0 <= s2m[0] - block_top <= WEST_BAND_GAP:
            report.miss(section, f"s2m_rsp_ pins start {s2m[0] - block_top:.2f} um above the buffer memories, "
                        f"expected 0 to {WEST_BAND_GAP}")
    else:
        report.miss(section, "no buffer memories to order the west edge against")
    if m2s[0] <= s2m[1]:
        report.miss(section, f"m2s_wr_ pins ({m2s[0]:.1f} to {m2s[1]:.1f} um) are not above the s2m_rsp_ pins "
                    f"({s2m[0]:.1f} to {s2m[1]:.1f} um)")
    write, scrub, read = span("dram_wr_"), span("dram_scrub_"), span("dram_rd_")
    if not (write[0] > scrub[1] and scrub[0] > read[1]):
        report.miss(section, f"east edge order: dram_wr_ {write[0]:.1f}-{write[1]:.1f}, dram_scrub_ "
                    f"{scrub[0]:.1f}-{scrub[1]:.1f}, dram_rd_ {read[0]:.1f}-{read[1]:.1f} um, expected north to south")
    report.note(section, f"west s2m_rsp_ {s2m[0]:.1f}-{s2m[1]:.1f}, m2s_wr_ {m2s[0]:.1f}-{m2s[1]:.1f} um; east dram_wr_ "
                f"{write[0]:.1f}-{write[1]:.1f}, dram_scrub_ {scrub[0]:.1f}-{scrub[1]:.1f}, dram_rd_ "
                f"{read[0]:.1f}-{read[1]:.1f} um")


# routing layers

def check_routing(db, report, settings):
    section = "routing"
    tech = db.getTech()
    block = db.getChip().getBlock()
    value = settings.get("MAX_ROUTING_LAYER")
    if value is None:
        report.miss(section, "MAX_ROUTING_LAYER is not set in the flow")
    elif value != MAX_LAYER:
        report.miss(section, f"MAX_ROUTING_LAYER is {value}, expected {MAX_LAYER}")
    else:
        report.note(section, f"MAX_ROUTING_LAYER {value} in the flow settings")
    top = tech.findLayer(MAX_LAYER)
    if top is None:
        report.miss(section, f"no layer {MAX_LAYER}")
        return
    stored = block.getMaxRoutingLayer()
    if stored and stored != top.getRoutingLevel():
        report.miss(section, f"the database routes signals up to level {stored}, expected {top.getRoutingLevel()}")
    elif stored:
        report.note(section, f"database routing layers up to {MAX_LAYER}")

    high = set()
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                high.add(net.getName())
                break
    if high:
        report.miss(section, f"{len(high)} signal nets routed above {MAX_LAYER}: {', '.join(sorted(high)[:4])}")

    pins = []
    for inst in block.getInsts():
        for iterm in signal_iterms(inst):
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                        pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if len(pins) > 4:
            break
    if pins:
        report.miss(section, f"signal pins above {MAX_LAYER}: {', '.join(pins[:4])}")


# scan

def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


class ClockTracer:
    def __init__(self):
        self.cache = {}

    def root(self, net):
        path = []
        found = ""
        for _ in range(256):
            if net is None:
                break
            key = net.getId()
            if key in self.cache:
                found = self.cache[key]
                break
            path.append(key)
            driver = driver_of(net)
            if driver is None:
                break
            if isinstance(driver, odb.dbBTerm):
                found = driver.getName()
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif PASS_THROUGH.match(master):
                net = inst.findITerm("A").getNet()
            else:
                break
        for key in path:
            self.cache[key] = found
        return found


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
            return flops[::-1], f"chain {index}: net {net.getName()} has no driver after {len(flops)} flops from scan_out", inversions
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


def scan_enable_source(net, cache):
    path = []
    found = None
    for _ in range(256):
        if net is None:
            break
        if net.getId() in cache:
            found = cache[net.getId()]
            break
        path.append(net.getId())
        driver = driver_of(net)
        if driver is None:
            break
        if isinstance(driver, odb.dbBTerm):
            found = driver.getName()
            break
        master = driver.getInst().getMaster().getName()
        if not PASS_THROUGH.match(master) or INVERTING.match(master):
            break
        net = driver.getInst().findITerm("A").getNet()
    for key in path:
        cache[key] = found
    return found


def feeding_flop(inst):
    net = inst.findITerm("D").getNet() if inst.findITerm("D") is not None else None
    for _ in range(8):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return None
        source = driver.getInst()
        master = source.getMaster()
        if master.isSequential():
            return source
        if not PASS_THROUGH.match(master.getName()):
            return None
        net = source.findITerm("A").getNet()
    return None


def check_scan(db, report):
    section = "scan"
    block = db.getChip().getBlock()
    scan_ins = [b for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName())]
    scan_outs = [b for b in block.getBTerms() if re.match(r"scan_out\[\d+\]$", b.getName())]
    if len(scan_ins) != CHAINS or len(scan_outs) != CHAINS:
        report.miss(section, f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports, expected {CHAINS}")

    scan_flops = {}
    plain_flops = []
    second_stages = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master):
            scan_flops[inst.getId()] = inst
        elif PLAIN_STORAGE.match(master):
            plain_flops.append(inst)
        else:
            continue
        source = feeding_flop(inst)
        if source is not None and SYNC_FIRST in source.getName():
            second_stages.add(inst.getId())

    def synchronizer(inst):
        return inst.getId() in second_stages or any(stage in inst.getName() for stage in SYNC_STAGES)

    plain = [f"{inst.getName()} ({inst.getMaster().getName()})" for inst in plain_flops if not synchronizer(inst)]
    stages = len(plain_flops) - len(plain)
    if plain:
        report.miss(section, f"{len(plain)} plain flops outside synchronizers: {', '.join(plain[:4])}")
    scanned = sorted(inst.getName() for inst in scan_flops.values() if synchronizer(inst))
    if scanned:
        report.miss(section, f"{len(scanned)} synchronizer stages, found by name or as the flop fed by a first stage, "
                    f"are scan flops: {', '.join(scanned[:4])}{' ...' if len(scanned) > 4 else ''}")
    if not scan_flops:
        report.miss(section, "no scan flops")
        return

    tracer = ClockTracer()
    membership = {}
    lengths = {}
    for index in range(CHAINS):
        flops, problem, inversions = trace_chain(block, index)
        if flops is None:
            report.miss(section, problem)
            continue
        if problem:
            report.miss(section, problem)
        for inst in flops:
            membership.setdefault(inst.getId(), []).append(index)
        if not flops:
            report.miss(section, f"chain {index} holds no flop")
            continue
        lengths[index] = len(flops)
        expected = CHAIN_ROOTS[index] if index < len(CHAIN_ROOTS) else "?"
        roots = {}
        for inst in flops:
            root = tracer.root(inst.findITerm("CLK").getNet())
            roots.setdefault(root or "none", []).append(inst.getName())
        if set(roots) != {expected}:
            foreign = {root: names for root, names in roots.items() if root != expected}
            detail = "; ".join(f"{len(names)} on {root} ({names[0]})" for root, names in foreign.items())
            report.miss(section, f"chain {index} should stay on {expected}: {detail}")
        last = flops[-1].getName()
        if SYNC_FIRST in last:
            report.miss(section, f"chain {index} ends on a synchronizer's first stage {last}")
        staged = [inst.getName() for inst in flops if synchronizer(inst)]
        if staged:
            report.miss(section, f"chain {index} passes through synchronizer stage {staged[0]}")
        if not problem:
            report.note(section, f"chain {index} on {expected}: {len(flops)} flops, {inversions} inversions")

    missing = [inst.getName() for key, inst in scan_flops.items() if key not in membership]
    repeated = [scan_flops[key].getName() for key, chains in membership.items() if len(chains) > 1]
    if missing:
        report.miss(section, f"{len(missing)} of {len(scan_flops)} scan flops on no chain: {', '.join(missing[:4])}")
    if repeated:
        report.miss(section, f"{len(repeated)} scan flops on more than one chain: {', '.join(repeated[:4])}")

    by_domain = {}
    for index, length in lengths.items():
        by_domain.setdefault(CHAIN_ROOTS[index], []).append(length)
    for root, values in by_domain.items():
        text = f"{root} chains {len(values)}, length {min(values)} to {max(values)}"
        if max(values) - min(values) > 1:
            report.miss(section, text + ", not balanced within one flop")
        else:
            report.note(section, text)

    enable = {}
    cache = {}
    for inst in scan_flops.values():
        source = scan_enable_source(inst.findITerm("SE").getNet(), cache)
        enable[source] = enable.get(source, 0) + 1
    wrong = {source: count for source, count in enable.items() if source != "scan_en"}
    if wrong:
        report.miss(section, "scan enable not from scan_en: " + ", ".join(f"{count} from {source}" for source, count in wrong.items()))
    report.note(section, f"{len(scan_flops)} scan flops, {stages} synchronizer stages left as plain flops")

    undriven = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        outputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if (loads or outputs) and driver_of(net) is None:
            undriven.append(net.getName())
    if undriven:
        report.miss(section, f"{len(undriven)} nets with loads and no driver: {', '.join(undriven[:4])}")


# self-test

def perturb_macro_overlap(db, settings):
    block = db.getChip().getBlock()
    buffers = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == BUFFER_MACRO),
                     key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    first, second = buffers[0], buffers[1]
    first.setPlacementStatus("PLACED")
    first.setLocation(second.getLocation()[0], second.getLocation()[1] + 1000)
    first.setPlacementStatus("FIRM")


def perturb_log_edge(db, settings):
    block = db.getChip().getBlock()
    log = next(inst for inst in block.getInsts() if inst.getMaster().getName() == LOG_MACRO)
    core = block.getCoreArea()
    unit = block.getDbUnitsPerMicron()
    box = log.getBBox()
    side = next(iter(pin_side(log)))
    top = core.yMax() - box.getDY() - 20 * unit
    location = {
        "west": (core.xMin() + 5 * unit, top),
        "east": (core.xMax() - box.getDX() - 5 * unit, top),
        "south": (box.xMin(), core.yMin() + 5 * unit),
        "north": (box.xMin(), core.yMax() - box.getDY() - 5 * unit),
    }[side]
    log.setPlacementStatus("PLACED")
    log.setLocation(*location)
    log.setPlacementStatus("FIRM")


def perturb_buffer_mirror(db, settings):
    block = db.getChip().getBlock()
    core = box_of(block.getCoreArea())
    unit = block.getDbUnitsPerMicron()
    buffers = [inst for inst in block.getInsts() if inst.getMaster().getName() == BUFFER_MACRO]
    boxes = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in buffers:
        sides = pin_side(inst)
        if sides not in ({"west"}, {"east"}):
            continue
        back = "east" if sides == {"west"} else "west"
        box = box_of(inst.getBBox())
        region = front_region(box, back, int(CHANNEL * unit))
        if inside(region, core) and not any(overlap(region, other) for other in boxes if other != box):
            continue
        inst.setPlacementStatus("PLACED")
        inst.setOrient({"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}[inst.getOrient()])
        inst.setLocation(box[0], box[1])
        inst.setPlacementStatus("FIRM")
        return
    raise RuntimeError("no buffer memory whose back faces a macro or the core edge")


def perturb_keepout_row(db, settings):
    block = db.getChip().getBlock()
    row = block.getRows()[0]
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == LOG_MACRO)
    box = inst.getBBox()
    odb.dbRow_create(block, "self_test_row", row.getSite(), box.xMin() - 540, box.yMax() + 270,
                     "R0", "HORIZONTAL", 20, row.getSite().getWidth())


def perturb_pin_side(db, settings):
    block = db.getChip().getBlock()
    die = block.getDieArea()
    bterm = block.findBTerm("m2s_wr_valid")
    for bpin in bterm.getBPins():
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        width, height = box.getDX(), box.getDY()
        odb.dbBox_destroy(box)
        odb.dbBox_create(bpin, layer, die.xMax() - width, die.yMax() // 2, die.xMax(), die.yMax() // 2 + height)


def perturb_pin_layer(db, settings):
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer("M8")
    bterm = block.findBTerm("ring_in_valid")
    for bpin in bterm.getBPins():
        box = bpin.getBoxes()[0]
        area = box_of(box)
        odb.dbBox_destroy(box)
        odb.dbBox_create(bpin, layer, *area)


def perturb_routing_setting(db, settings):
    settings["MAX_ROUTING_LAYER"] = "M8"


def perturb_core(db, settings):
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    shrink = core.dy() // 10
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - shrink))


def perturb_chain_cut(db, settings):
    block = db.getChip().getBlock()
    net = block.findBTerm("scan_in[3]").getNet()
    for iterm in list(net.getITerms()):
        if iterm.getMTerm().getName() == "SI":
            iterm.disconnect()
            iterm.connect(block.findBTerm("scan_en").getNet())


def perturb_chain_domain(db, settings):
    block = db.getChip().getBlock()
    flops, _, _ = trace_chain(block, 16)
    clock = block.findBTerm("core_clk").getNet()
    clk = flops[len(flops) // 2].findITerm("CLK")
    clk.disconnect()
    clk.connect(clock)


def perturb_chain_end(db, settings):
    block = db.getChip().getBlock()
    flops, _, _ = trace_chain(block, 17)
    flops[-1].rename(flops[-1].getName() + "_sync_stage1")


def perturb_plain_flop(db, settings):
    block = db.getChip().getBlock()
    master = db.findMaster("DFFHQNx1_ASAP7_75t_R")
    inst = odb.dbInst_create(block, master, "self_test_plain_flop")
    inst.findITerm("CLK").connect(block.findBTerm("core_clk").getNet())


def perturb_scanned_stage(db, settings):
    block = db.getChip().getBlock()
    first = next(inst for inst in block.getInsts()
                 if SYNC_FIRST in inst.getName() and PLAIN_STORAGE.match(inst.getMaster().getName()))
    master = db.findMaster("SDFHx1_ASAP7_75t_R")
    inst = odb.dbInst_create(block, master, "self_test_second_stage")
    inst.findITerm("D").connect(first.findITerm("QN").getNet())
    inst.findITerm("CLK").connect(first.findITerm("CLK").getNet())


PERTURBATIONS = [
    ("buffer memory moved onto its neighbour", "macros", "overlaps", perturb_macro_overlap, False),
    ("buffer memory mirrored to face its neighbour", "macros", "no 12.0 um channel", perturb_buffer_mirror, False),
    ("log memory moved 5 um from the edge its pins face", "macros", "into the core edge", perturb_log_edge, False),
    ("row inside the log memory keep-out", "keepout", "rows reach into", perturb_keepout_row, False),
    ("m2s_wr_valid moved to the east edge", "pins", "off the west edge", perturb_pin_side, False),
    ("ring_in_valid raised to M8", "pins", "above M7", perturb_pin_layer, False),
    ("MAX_ROUTING_LAYER read as M8", "routing", "MAX_ROUTING_LAYER is M8", perturb_routing_setting, False),
    ("core shrunk by a tenth", "floorplan", "utilization", perturb_core, True),
    ("scan_in[3] cut from its chain", "scan", "chain 3 ", perturb_chain_cut, False),
    ("ring chain flop clocked from core_clk", "scan", "should stay on ring_clk", perturb_chain_domain, False),
    ("chain 17 ends on a synchronizer first stage", "scan", "ends on a synchronizer's first stage", perturb_chain_end, False),
    ("plain flop outside a synchronizer", "scan", "plain flops outside", perturb_plain_flop, False),
    ("scan flop fed by a synchronizer first stage", "scan", "self_test_second_stage", perturb_scanned_stage, False),
]


def run_checks(placed_path, floorplan_path, settings, quiet=False, perturb=None, on_floorplan=False):
    report = Report(quiet)
    placed = load(placed_path)
    floorplan = load(floorplan_path) if floorplan_path else None
    if placed is None:
        report.miss("setup", f"no placed database {placed_path}")
        return report
    if settings is None:
        report.miss("setup", f"no flow settings {CONFIG}")
        settings = {}
    if perturb is not None:
        perturb(floorplan if on_floorplan else placed, settings)
    legalized = os.path.basename(placed_path) in ("3_place.odb", "3_5_place_dp.odb") or \
        os.path.basename(placed_path)[:1] in "456"
    for name, step in (("floorplan", lambda: check_floorplan(floorplan, report)),
                       ("macros", lambda: check_macros(placed, report, settings, legalized)),
                       ("pins", lambda: check_pins(placed, report)),
                       ("routing", lambda: check_routing(placed, report, settings)),
                       ("scan", lambda: check_scan(placed, report))):
        try:
            step()
        except Exception as error:
            report.miss(name, f"the check stopped: {type(error).__name__}: {error}")
    return report


def default_placed():
    for stage in PLACED_STAGES:
        path = os.path.join(RESULTS, stage)
        if os.path.isfile(path):
            return path
    return os.path.join(RESULTS, PLACED_STAGES[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", nargs="?", help="placed database, by default the latest placement stage")
    parser.add_argument("--floorplan", help="floorplan-stage database, by default 2_floorplan.odb beside it")
    parser.add_argument("--config", default=CONFIG, help="flow settings")
    parser.add_argument("--self-test", action="store_true", help="require each perturbation to be rejected")
    args = parser.parse_args()

    placed = os.path.abspath(args.database) if args.database else default_placed()
    floorplan = args.floorplan or os.path.join(os.path.dirname(placed), "2_floorplan.odb")
    print(f"placed database {placed}")
    print(f"floorplan database {floorplan}")
    print(f"flow settings {args.config}")

    if not args.self_test:
        report = run_checks(placed, floorplan, read_settings(args.config))
        print(f"check_placement: {len(report.misses)} misses")
        finish(1 if report.misses else 0)

    baseline = run_checks(placed, floorplan, read_settings(args.config), quiet=True)
    if any(section == "setup" for section, _ in baseline.misses):
        for section, text in baseline.misses:
            print(f"MISS {section}: {text}")
        finish(1)
    known = set(baseline.misses)
    print(f"self-test: the unperturbed databases give {len(known)} misses")
    failures = 0
    for label, section, expected, perturb, on_floorplan in PERTURBATIONS:
        settings = read_settings(args.config)
        try:
            report = run_checks(placed, floorplan, settings, quiet=True, perturb=perturb, on_floorplan=on_floorplan)
        except Exception as error:
            print(f"self-test {label}: could not be applied ({type(error).__name__}: {error})")
            failures += 1
            continue
        new = [text for key, text in report.misses if key == section and (key, text) not in known and expected in text]
        if new:
            print(f"self-test {label}: rejected ({section}: {new[0]})")
        else:
            print(f"self-test {label}: NOT rejected, no new {section} miss with '{expected}'")
            failures += 1
    print(f"check_placement self-test: {failures} perturbations not rejected")
    finish(1 if failures else 0)


if __name__ == "__main__":
    main()
