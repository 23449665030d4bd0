#!/usr/bin/env python3
# Clock tree picture of the routed top

import argparse
import re
import sys
import time

import klayout.db as db

from layout_view import FILL_CELL, PLATFORM_LEFS, Design, Picture, read_lef_macros, wires

# Clock roots: a top port, or the output of a cell group that leaves the group
CLOCKS = [
    ("clk_core", "port", "clk_core", "#1f5fbf", "#0b2f6b"),
    ("clk_cfg", "group", "u_clocks.u_cfg_gate.", "#e0521b", "#7a2405"),
]

# Cells that pass a clock on from an input to their one output
PASS_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV|ICG)")

parser = argparse.ArgumentParser(description="Draw the clock trees of a routed DEF over its floorplan")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition abstract")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--font", type=int, choices=(0, 1, 2, 3), default=2, help="bitmap font size of the labels")
args = parser.parse_args()
start = time.time()

# Read the netlist and the routing of the clock nets
print(f"clock_tree_picture: reading {args.def_file}", flush=True)
macros = read_lef_macros(PLATFORM_LEFS + args.lef)
design = Design(args.def_file, keep_routing=lambda name, words: "CLOCK" in words)
die = db.DBox(*design.die)
pixel = die.width() * 1.08 / args.width
picture = Picture(font=args.font)
character = Picture.CHARACTER[args.font] * pixel

# Index the pins of every component
pins_of = {}
driver = {}
for net, connections in design.nets.items():
    for instance, pin in connections:
        pins_of.setdefault(instance, []).append((pin, net))
        master = design.components.get(instance, ("",))[0]
        if macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
            driver[net] = instance


def root_net(kind, name):
    if kind == "port":
        for net, connections in design.nets.items():
            if ("PIN", name) in connections:
                return net
    else:
        for net, connections in design.nets.items():
            inside = net in driver and driver[net].startswith(name)
            if inside and any(not instance.startswith(name) for instance, _pin in connections):
                return net
    sys.exit(f"clock_tree_picture: no root net for {kind} {name}")


# Follow each clock through buffers, inverters and clock gates
trees = []
for clock, kind, name, colour, dark in CLOCKS:
    nets = [root_net(kind, name)]
    buffers = []
    sinks = 0
    blocks = []
    seen = set(nets)
    for net in nets:
        for instance, pin in design.nets[net]:
            master = design.components.get(instance, ("",))[0]
            directions = macros.get(master, {}).get("pins", {})
            if directions.get(pin) != "INPUT":
                continue
            if not PASS_CELL.match(master):
                sinks += 1
                if macros.get(master, {}).get("class") == "BLOCK":
                    blocks.append(f"{instance}/{pin}")
                continue
            buffers.append(instance)
            for out_pin, out_net in pins_of[instance]:
                if directions.get(out_pin) == "OUTPUT" and out_net not in seen:
                    seen.add(out_net)
                    nets.append(out_net)
    unrouted = [net for net in nets if net not in design.routing]
    if unrouted:
        sys.exit(f"clock_tree_picture: {clock} nets without clock routing: {' '.join(unrouted[:5])}")
    trees.append((clock, colour, dark, nets, buffers, sinks))
    print(f"clock_tree_picture: {clock} has {len(nets)} nets, {len(buffers)} buffers and {sinks} sinks, "
          f"of them {len(blocks)} block pins: {' '.join(sorted(blocks))}", flush=True)

# Draw the floorplan in faint outlines
outline = picture.layer("#ffffff", "#c4c4c4", pattern=1, width=1)
picture.box(outline, die)
partitions = []
for name, (master, _x, _y, _orient) in design.components.items():
    kind = macros.get(master, {}).get("class", "")
    if kind == "BLOCK":
        box = design.box(name, macros)
        picture.box(outline, box)
        if master == "ulc_port":
            partitions.append((name, box))
cell_layer = picture.layer("#ececec")
for name, (master, _x, _y, _orient) in design.components.items():
    if macros.get(master, {}).get("class", "") != "BLOCK" and not FILL_CELL.match(master):
        picture.box(cell_layer, design.box(name, macros))

# Draw each tree's wires, then its buffers over them
legend = [("partition and macro outlines", outline), ("other standard cells", cell_layer)]
text_layer = picture.layer("#707070", width=0)
for clock, colour, dark, nets, buffers, sinks in trees:
    wire_layer = picture.layer(colour)
    segments = 0
    for net in nets:
        paths, _vias = wires(design.routing[net], design.units)
        for _layer, points in paths:
            picture.path(wire_layer, points, 1.6 * pixel)
            segments += len(points) - 1
    buffer_layer = picture.layer(dark)
    for instance in buffers:
        box = design.box(instance, macros)
        grow = max(0.0, 4 * pixel - box.width()) / 2, max(0.0, 4 * pixel - box.height()) / 2
        picture.box(buffer_layer, box.enlarged(*grow))
    legend.append((f"{clock} wires ({len(nets)} nets)", wire_layer))
    legend.append((f"{clock} buffers ({len(buffers)})", buffer_layer))
    print(f"clock_tree_picture: {clock} drawn with {segments} wire segments", flush=True)

# Name the partitions
for name, box in partitions:
    picture.text(text_layer, name, box.center().x, box.top - 2 * character)

# Lay out the legend below the die
legend_text = picture.layer("#000000", width=0)
swatch = 1.2 * character
row = die.bottom - 3 * character
x = die.left
for label, layer in legend:
    step = 2.5 * swatch + len(label) * character
    if x + step > die.right:
        x = die.left
        row -= 2.2 * swatch
    picture.box(layer, db.DBox(x, row - swatch / 2, x + swatch, row + swatch / 2))
    picture.text(legend_text, label, x + 1.5 * swatch, row, align="left")
    x += step

view_box = db.DBox(die.left - 2 * character, row - 1.5 * swatch, die.right + 2 * character, die.top + 2 * character)
width, height = picture.save(args.out, view_box, args.width)
print(f"clock_tree_picture: wrote {args.out} ({width} x {height} px, {time.time() - start:.0f} s)")
