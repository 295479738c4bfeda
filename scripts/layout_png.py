#!/usr/bin/env python3
"""Draws a placed or routed database as a small PNG, cells coloured by unit, for the README and runs/.

  layout_png.py DATABASE.odb OUTPUT.png [--size 420] [--mark REGEX]
OpenROAD lists every instance with its box; KLayout draws them, one layer a unit. Cells whose
names match --mark are drawn in red inside a 6 um square, so that a few ECO cells can be seen.
"""
import argparse
import os
import subprocess
import sys
import tempfile

UNITS = {"u_write": 0xd04040, "u_read": 0x3070d0, "u_buffer": 0x30a050, "u_scrub": 0xe09020,
         "u_log": 0x9050c0, "u_regs": 0xc060a0, "u_ring": 0x20a0a0, "u_clock": 0x000000,
         "u_pace": 0x606060, "other": 0xb0b0b0, "macro": 0x404040, "clock": 0xe8d020,
         "mark": 0xff0000}
MARK_HALF_SIDE_UM = 3.0

LIST = r'''
read_db DATABASE
set block [ord::get_db_block]
set out [open LISTING w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match ICG* [$master getName]] || [regexp {^(clk|clkbuf)|_clock[0-9]*$|_delay_} [$inst getName]]} {
    set unit clock
  } elseif {[regexp {^(u_[a-z]+)[./]} [$inst getName] -> unit]} {
  } elseif {[$inst getGroup] ne "NULL"} {
    set unit u_[[$inst getGroup] getName]
  } elseif {[$master isCore] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    set unit other
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[regexp {MARK} [$inst getName]]} {
    set half [expr {int(MARK_HALF * [$block getDefUnits])}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "mark [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
  }
}
close $out
'''

DRAW = r'''
import pya
layout = pya.Layout()
layout.dbu = 1.0 / UNITS_PER_UM
top = layout.create_cell("placed")
layers = {}
with open(LISTING) as handle:
    for line in handle:
        word = line.split()
        if word[0] == "die":
            outline = layout.layer(100, 0)
            top.shapes(outline).insert(pya.Box(*[int(value) for value in word[1:5]]))
            continue
        if word[0] not in layers:
            layers[word[0]] = layout.layer(len(layers) + 1, 0, word[0])
        top.shapes(layers[word[0]]).insert(pya.Box(*[int(value) for value in word[1:5]]))
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.split(" ")[0]
    unit = next((key for key in COLOURS if name.startswith(key)), None)
    colour = COLOURS.get(unit, 0x000000)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if unit else 1
    node.width = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(PNG_FILE, SIZE, int(SIZE * RATIO))
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=420)
    parser.add_argument("--mark", default="^$", help="regular expression of cell names to mark")
    args = parser.parse_args()
    work = tempfile.mkdtemp(prefix="layout_png_")
    listing = os.path.join(work, "instances.txt")
    tcl = os.path.join(work, "list.tcl")
    with open(tcl, "w") as handle:
        handle.write(LIST.replace("DATABASE", os.path.abspath(args.database)).replace("LISTING", listing)
                     .replace("MARK_HALF", str(MARK_HALF_SIDE_UM)).replace("MARK", args.mark))
    done = subprocess.run(["openroad", "-no_init", "-exit", tcl], capture_output=True, text=True)
    if done.returncode or not os.path.exists(listing):
        sys.exit(f"layout_png: could not list the instances\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
    with open(listing) as handle:
        die = handle.readline().split()
    x0, y0, x1, y1, units = (int(value) for value in die[1:6])
    script = os.path.join(work, "draw.py")
    with open(script, "w") as handle:
        handle.write(f"LISTING = {listing!r}\nPNG_FILE = {os.path.abspath(args.png)!r}\nSIZE = {args.size}\n"
                     f"RATIO = {(y1 - y0) / (x1 - x0)}\nUNITS_PER_UM = {units}\nCOLOURS = {UNITS!r}\n" + DRAW)
    done = subprocess.run(["klayout", "-zz", "-r", script], capture_output=True, text=True)
    if done.returncode or not os.path.exists(args.png):
        sys.exit(f"layout_png: KLayout failed\n{done.stdout[-2000:]}{done.stderr[-2000:]}")


if __name__ == "__main__":
    main()
