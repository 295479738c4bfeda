#!/usr/bin/env python3
"""Closest approach of the nets that an ECO routed again to the clock nets that carry a non-default rule."""
import argparse
import math
import os
import shlex
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

DUMP = r'''
proc shapes {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set found {}
  $::paths begin $wire
  while {[$::paths getNextPath $::path]} {
    set rule [$::path cget -rule]
    set rule [expr {$rule == "NULL" ? "-" : [$rule getName]}]
    while {[$::paths getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lappend found [list via [$via getName] {*}[$shape getViaXY] $rule]
      } else {
        lappend found [list [[$::path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $rule]
      }
    }
  }
  return [lsort -unique $found]
}

proc geometry {shapes} {
  return [lsort -unique [lmap shape $shapes {lrange $shape 0 end-1}]]
}

# DEF writes the rule of a via too, but sign-off compares it on segments only
proc segments {shapes} {
  return [lsort -unique [lmap shape $shapes {expr {[lindex $shape 0] eq "via" ? [lrange $shape 0 end-1] : $shape}}]]
}

# Via boxes are placed from the via's own boxes, since dbShape::getViaBoxes is not wrapped for Tcl.
proc boxes {net shapes} {
  foreach shape $shapes {
    if {[lindex $shape 0] ne "via"} {
      puts "NDR box $net [lrange $shape 0 4]"
      continue
    }
    lassign $shape - name x y
    set via [$::tech findVia $name]
    if {$via == "NULL"} {
      set via [$::final_block findVia $name]
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        puts "NDR box $net [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
      }
    }
  }
}

proc signal {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# databases
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(NDR_START)
set start_block [[$start_db getChip] getBlock]
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(NDR_FINAL)
set final_block [[$final_db getChip] getBlock]
set tech [$final_db getTech]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
puts "NDR units [$final_block getDbUnitsPerMicron]"

# rule spacings of both databases
foreach {side block} [list start $start_block final $final_block] {
  foreach rule [$block getNonDefaultRules] {
    foreach layer [[[$block getDb] getTech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {[$layer getType] eq "ROUTING" && $layer_rule != "NULL"} {
        puts "NDR rule $side [$rule getName] [$layer getName] [$layer_rule getSpacing] [$layer getSpacing]"
      }
    }
  }
}

# changed nets
set compared 0
foreach net [$final_block getNets] {
  if {![signal $net]} {
    continue
  }
  incr compared
  set name [$net getName]
  set now [shapes $net]
  set old [$start_block findNet $name]
  if {$old == "NULL"} {
    if {[llength $now]} {
      puts "NDR changed new $name"
      boxes $name $now
    }
    continue
  }
  set was [shapes $old]
  if {[geometry $now] ne [geometry $was]} {
    puts "NDR changed [expr {[llength $now] ? "rerouted" : "unwired"}] $name"
    boxes $name $now
  } elseif {[segments $now] ne [segments $was]} {
    puts "NDR changed rule $name"
  } elseif {$now ne $was} {
    puts "NDR changed via_rule $name"
  }
}
foreach net [$start_block getNets] {
  if {[signal $net] && [$final_block findNet [$net getName]] == "NULL" && [$net getWire] != "NULL"} {
    puts "NDR changed removed [$net getName]"
  }
}

# clock nets with a rule
foreach net [$final_block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL"} {
    continue
  }
  puts "NDR ruled [$net getName] [$net getSigType] [$rule getName]"
  if {[$net getSigType] eq "CLOCK"} {
    boxes [$net getName] [shapes $net]
  }
}
puts "NDR end $compared"
'''


class Failure(Exception):
    pass


def run_openroad(start, final, timeout):
    with tempfile.TemporaryDirectory(prefix="ndr_spacing_") as folder:
        script = os.path.join(folder, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, NDR_START=os.path.abspath(start), NDR_FINAL=os.path.abspath(final))
        try:
            done = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script], cwd=folder, env=env,
                                  capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"openroad took longer than {timeout} s")
        except FileNotFoundError:
            raise Failure("openroad is not on the PATH")
    if done.returncode or "NDR end" not in done.stdout:
        raise Failure(f"openroad failed (status {done.returncode})\n{done.stdout[-1500:]}{done.stderr[-1500:]}")
    return done.stdout


def parse(output):
    units = None
    rules = {"start": {}, "final": {}}
    changed = {}
    ruled = {}
    boxes = defaultdict(lambda: defaultdict(list))
    compared = None
    for line in output.splitlines():
        if not line.startswith("NDR "):
            continue
        fields = line.split()
        try:
            if fields[1] == "units" and len(fields) == 3:
                units = int(fields[2])
            elif fields[1] == "rule" and len(fields) == 7 and fields[2] in rules:
                rules[fields[2]][fields[3], fields[4]] = (int(fields[5]), int(fields[6]))
            elif fields[1] == "changed" and len(fields) == 4:
                changed[fields[3]] = fields[2]
            elif fields[1] == "ruled" and len(fields) == 5:
                ruled[fields[2]] = (fields[3], fields[4])
            elif fields[1] == "box" and len(fields) == 8:
                boxes[fields[2]][fields[3]].append(tuple(map(int, fields[4:])))
            elif fields[1] == "end" and len(fields) == 3:
                compared = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"unparsed line: {line}")
    if not units or compared is None:
        raise Failure("openroad gave no units or no end line")
    return units, rules, changed, ruled, boxes, compared


def gap(one, other):
    dx = max(0, other[0] - one[2], one[0] - other[2])
    dy = max(0, other[1] - one[3], one[1] - other[3])
    return math.hypot(dx, dy)


def middle(one, other):
    """A point in the gap between two boxes, or in their overlap."""
    x = (max(one[0], other[0]) + min(one[2], other[2])) / 2
    y = (max(one[1], other[1]) + min(one[3], other[3])) / 2
    return x, y


def closest(net_boxes, clock_boxes):
    """(distance, clock net, point) of the nearest clock box on one layer."""
    best = (math.inf, None, None)
    for clock, shapes in clock_boxes:
        for box in net_boxes:
            for other in shapes:
                distance = gap(box, other)
                if distance < best[0]:
                    best = (distance, clock, middle(box, other))
    return best


def measure(args):
    for path in (args.start, args.final):
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")

    began = time.time()
    units, rules, changed, ruled, boxes, compared = parse(run_openroad(args.start, args.final, args.timeout))
    lines = [f"start   {args.start}", f"final   {args.final}"]

    # rules and the clock nets that carry them
    clocks = {net: rule for net, (kind, rule) in ruled.items() if kind == "CLOCK"}
    others = sorted(net for net, (kind, rule) in ruled.items() if kind != "CLOCK")
    if not clocks:
        raise Failure("no clock net carries a non-default rule")
    for key in sorted(rules["final"].keys() & rules["start"].keys()):
        if rules["final"][key] != rules["start"][key]:
            lines.append(f"note: rule {key[0]} on {key[1]} has spacing {rules['final'][key][0]} dbu in the final, "
                         f"{rules['start'][key][0]} dbu in the start")
    if others:
        lines.append(f"note: {len(others)} nets with a rule are not clock nets and are not measured: {' '.join(others[:5])}")

    # changed nets
    kinds = defaultdict(list)
    for net, kind in changed.items():
        kinds[kind].append(net)
    moved = sorted(net for net, kind in changed.items() if kind in ("new", "rerouted"))
    lines.append(f"signal nets compared {compared}; wires differ on {len(changed)}: "
                 + ", ".join(f"{len(kinds[kind])} {kind}" for kind in ("rerouted", "new", "unwired", "removed", "rule", "via_rule")))
    lines.append(f"wires differ on {len(changed) - len(kinds['via_rule'])} nets when vias are compared without their rule")
    if kinds["rule"] or kinds["via_rule"]:
        lines.append(f"note: {len(kinds['rule'])} nets keep every shape and differ only in the rule of some segments "
                     f"and {len(kinds['via_rule'])} only in the rule of some vias (TAPER in DEF); they are not measured")
    for kind in ("unwired", "removed"):
        if kinds[kind]:
            lines.append(f"note: {kind} nets have no wires to measure: {' '.join(sorted(kinds[kind]))}")
    if not moved:
        raise Failure("no signal net has new or changed wires")

    # closest approach, one row per net at its smallest margin to the rule
    by_layer = defaultdict(list)
    for clock in clocks:
        for layer, shapes in boxes[clock].items():
            by_layer[layer].append((clock, shapes))
    rows = []
    for net in moved:
        best = None
        for layer, shapes in boxes[net].items():
            targets = [(clock, other) for clock, other in by_layer[layer] if clock != net]
            distance, clock, point = closest(shapes, targets)
            if clock is None:
                continue
            rule_spacing, layer_spacing = rules["final"][clocks[clock], layer]
            row = (distance - rule_spacing, net, layer, clock, distance, rule_spacing, layer_spacing, point)
            best = min(best, row) if best else row
        if best:
            rows.append(best)
    unmeasured = sorted(set(moved) - {row[1] for row in rows})
    if unmeasured:
        lines.append(f"note: {len(unmeasured)} nets share no layer with a ruled clock net: {' '.join(unmeasured)}")
    if not rows:
        raise Failure("no changed net shares a layer with a ruled clock net")

    rows.sort()
    header = ["net", "change", "layer", "clock net", "distance um", "NDR spacing um", "LEF spacing um", "result", "at um"]
    cells = [[net, changed[net], layer, clock, f"{distance / units:.3f}", f"{rule / units:.3f}", f"{lef / units:.3f}",
              "closer than LEF" if distance < lef else "closer than NDR" if distance < rule else "ok",
              f"{point[0] / units:.3f} {point[1] / units:.3f}"]
             for _, net, layer, clock, distance, rule, lef, point in rows]
    widths = [max(len(row[column]) for row in [header] + cells) for column in range(len(header))]
    lines.append("")
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + cells]
    closer = [row for row in rows if row[0] < 0]
    worst = rows[0]
    lines += ["",
              f"clock nets with a rule {len(clocks)}, changed nets measured {len(rows)}",
              f"closest approach {min(row[4] for row in rows) / units:.3f} um, smallest margin to the rule "
              f"{worst[0] / units:+.3f} um ({worst[1]} to {worst[3]} on {worst[2]})",
              f"{len(closer)} nets closer than the NDR spacing, "
              f"{sum(row[4] < row[6] for row in rows)} closer than the LEF spacing",
              "distance is edge to edge on one layer, over wire segments and via metal, corners measured diagonally",
              f"run time {time.time() - began:.0f} s"]
    return "\n".join(lines) + "\n", bool(closer)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="database before the ECO")
    parser.add_argument("--final", required=True, help="database after the ECO")
    parser.add_argument("--out", help="copy of the report")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the openroad session")
    args = parser.parse_args()
    try:
        text, closer = measure(args)
    except Failure as failure:
        print(f"ndr_spacing: {failure}", file=sys.stderr)
        if args.out:
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            with open(args.out, "w") as handle:
                handle.write(f"cannot run: {failure}\n")
        sys.exit(2)
    text = "command " + " ".join(shlex.quote(word) for word in ["scripts/ndr_spacing.py"] + sys.argv[1:]) + "\n" + text
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.exit(1 if closer else 0)


if __name__ == "__main__":
    main()
