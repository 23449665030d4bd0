#!/usr/bin/env python3
# Floorplan picture of a routed level

import argparse
import re
import sys
import time

import klayout.db as db

from layout_view import FILL_CELL, PLATFORM_LEFS, Design, Picture, read_lef_macros, read_routed_layout

# Pin groups of each level, in legend order
PIN_GROUPS = {
    "ulc_top": [
        ("clock pins", r"^clk_(core|rx\d+)$", "#d62728"),
        ("fronthaul pins", r"^(fh\d+_|rst_rx\d+_n)", "#1f77b4"),
        ("weight pins", r"^wt_", "#9467bd"),
        ("output pins", r"^cmb_", "#2ca02c"),
        ("register and test pins", r".", "#8c564b"),
    ],
    "ulc_port": [
        ("clock pins", r"^clk_(core|rx)$", "#d62728"),
        ("fronthaul pins", r"^(fh_|rst_rx_n)", "#1f77b4"),
        ("interface pins", r".", "#2ca02c"),
    ],
}

# Strips of fronthaul pins on the south edge, one a port
STRIP = {
    "ulc_top": r"^(?:fh(\d+)_|rst_rx(\d+)_n$)",
    "ulc_port": r"^(?:fh()_|rst_rx()_n$)",
}

# Macro names in the legend
MACROS = {
    "fakeram_256x128": ("weight RAM (fakeram_256x128)", "#f2a93b"),
    "fakeram_256x64": ("alignment buffer (fakeram_256x64)", "#f2a93b"),
    "fakeregfile_64x64": ("FIFO (fakeregfile_64x64)", "#e377c2"),
}

# Blocks that each level must show
EXPECTED = {
    "ulc_top": sorted(["fakeram_256x128"] * 3 + ["ulc_port"] * 8),
    "ulc_port": sorted(["fakeram_256x64"] * 2 + ["fakeregfile_64x64"]),
}

parser = argparse.ArgumentParser(description="Draw the floorplan of a routed DEF with its power grid hidden")
parser.add_argument("--level", choices=sorted(PIN_GROUPS), required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition abstract")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--font", type=int, choices=(0, 1, 2, 3), default=2, help="bitmap font size of the labels")
args = parser.parse_args()
start = time.time()

# Read the level twice, for its routing and for its placement
print(f"floorplan_picture: reading {args.def_file}", flush=True)
lefs = PLATFORM_LEFS + args.lef
macros = read_lef_macros(lefs)
layout = read_routed_layout(args.def_file, lefs)
design = Design(args.def_file)
die = db.DBox(*design.die)
pixel = die.width() * 1.08 / args.width
picture = Picture(layout, args.font)
character = Picture.CHARACTER[args.font] * pixel

# Show signal routing faintly and leave the power grid out
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if re.fullmatch(r"M[1-9]", info.name or "") and info.datatype == 0:
        picture.show(index, "#c8ccd4", pattern=0)

# Group the components
blocks = {}
cells = []
for name, (master, _x, _y, _orient) in design.components.items():
    kind = macros.get(master, {}).get("class", "")
    if master in MACROS or kind == "BLOCK":
        blocks[name] = master
    elif not FILL_CELL.match(master):
        cells.append(name)

# Draw the die and the standard cells
die_layer = picture.layer("#ffffff", "#404040", pattern=1, width=2)
picture.box(die_layer, die)
cell_layer = picture.layer("#7b9cc7")
for name in cells:
    picture.box(cell_layer, design.box(name, macros))

# Draw partitions and macros, each macro type in its own colour
partition_layer = picture.layer("#e8eef7", "#3a5a8c", width=2)
macro_layers = {}
legend = []
partitions = []
for name, master in sorted(blocks.items()):
    box = design.box(name, macros)
    if master in MACROS:
        label, colour = MACROS[master]
        if master not in macro_layers:
            macro_layers[master] = picture.layer(colour, "#6b4a10", width=1)
            legend.append((label, macro_layers[master]))
        picture.box(macro_layers[master], box)
    else:
        partitions.append((name, box))
        picture.box(partition_layer, box)
found = sorted(blocks.values())
if found != EXPECTED[args.level]:
    sys.exit(f"floorplan_picture: {args.level} has blocks {found}, expected {EXPECTED[args.level]}")
if partitions:
    legend.insert(0, ("partition (ulc_port)", partition_layer))
legend.append(("standard cells", cell_layer))

# Draw the top column between partition columns 1 and 2
column_layer = picture.layer("#ffffff", "#b03030", pattern=1, width=2)
if partitions:
    edges = sorted({(round(box.left, 3), round(box.right, 3)) for _name, box in partitions})
    if len(edges) != 4:
        sys.exit(f"floorplan_picture: expected 4 partition columns, found {len(edges)}")
    column = db.DBox(edges[1][1], die.bottom, edges[2][0], die.top)
    picture.box(column_layer, column)
    legend.append(("top column", column_layer))

# Mark each pin outside its edge
tick = 6 * pixel
# Make the layers in reverse, so that the clock pins are drawn on top
pin_layers = {label: picture.layer(colour) for label, _pattern, colour in reversed(PIN_GROUPS[args.level])}
groups = [(label, re.compile(pattern), pin_layers[label]) for label, pattern, _colour in PIN_GROUPS[args.level]]
strips = {}
strip_pattern = re.compile(STRIP[args.level])
for pin in design.pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    x, y = pin["at"]
    distances = {"south": y - die.bottom, "north": die.top - y, "west": x - die.left, "east": die.right - x}
    edge = min(distances, key=distances.get)
    label, _pattern, layer = next(group for group in groups if group[1].search(pin["name"]))
    # Draw clock pins wider, so that they stand out among their neighbours
    half = (1.5 if label == "clock pins" else 0.3) * pixel
    mark = {"south": db.DBox(x - half, die.bottom - tick, x + half, die.bottom),
            "north": db.DBox(x - half, die.top, x + half, die.top + tick),
            "west": db.DBox(die.left - tick, y - half, die.left, y + half),
            "east": db.DBox(die.right, y - half, die.right + tick, y + half)}[edge]
    picture.box(layer, mark)
    match = strip_pattern.match(pin["name"])
    if match and edge == "south":
        port = next(group for group in match.groups() if group is not None)
        strips.setdefault(port, []).append(x)
legend += [(label, layer) for label, _pattern, layer in groups]

# Draw the fronthaul strips under the pins and name them
strip_layer = picture.layer("#1f77b4")
text_layer = picture.layer("#000000", width=0)
for port, positions in sorted(strips.items()):
    left, right = min(positions), max(positions)
    picture.box(strip_layer, db.DBox(left, die.bottom - 2.0 * tick, right, die.bottom - 1.4 * tick))
    # Name a pair of neighbouring strips from their common gap outwards
    if port:
        place = (right, "right") if int(port) % 2 == 0 else (left, "left")
    else:
        place = ((left + right) / 2, "center")
    picture.text(text_layer, f"fh{port}", place[0], die.bottom - 2.0 * tick - character, align=place[1])

# Name partitions, macros and the column
for name, box in partitions:
    picture.text(text_layer, name, box.center().x, box.center().y)
if partitions:
    picture.text(text_layer, "top column", column.center().x, die.bottom + 0.42 * die.height())
else:
    for name, master in blocks.items():
        box = design.box(name, macros)
        short = "FIFO" if master.startswith("fakeregfile") else "buffer " + re.findall(r"\d+", name)[0]
        picture.text(text_layer, short, box.center().x, box.center().y)

# Lay out the legend below the die
swatch = 1.2 * character
row = die.bottom - 2.0 * tick - 3.5 * character
x = die.left
for label, layer in legend:
    step = 2.5 * swatch + len(label) * character
    if x + step > die.right + 2 * tick:
        x = die.left
        row -= 2.2 * swatch
    picture.box(layer, db.DBox(x, row - swatch / 2, x + swatch, row + swatch / 2))
    picture.text(text_layer, label, x + 1.5 * swatch, row, align="left")
    x += step

view_box = db.DBox(die.left - 2 * tick, row - 1.5 * swatch, die.right + 2 * tick, die.top + 2 * tick)
width, height = picture.save(args.out, view_box, args.width)
print(f"floorplan_picture: wrote {args.out} ({width} x {height} px, {len(cells)} cells, "
      f"{len(design.pins)} pins, {time.time() - start:.0f} s)")
