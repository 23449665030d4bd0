#!/usr/bin/env python3
# Layout picture of a placed level

import argparse
import os
import re
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]

parser = argparse.ArgumentParser(description="Write a PNG of a placed DEF")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition abstract")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# Scale the die to the picture width
with open(args.def_file) as layout:
    head = layout.read(200000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
corners = [float(value) for value in re.search(r"DIEAREA(.*?);", head, re.S).group(1).replace("(", " ").replace(")", " ").split()]
die_width = (max(corners[0::2]) - min(corners[0::2])) / units
resolution = die_width / args.width

# Write the viewer script
lines = [f"read_lef {os.path.join(PLATFORM, name)}" for name in PLATFORM_LEFS]
lines += [f"read_lef {os.path.abspath(lef)}" for lef in args.lef]
lines += [
    f"read_def {os.path.abspath(args.def_file)}",
    "gui::set_display_controls {Nets/Signal} visible false",
    f"save_image -resolution {resolution:.4f} {os.path.abspath(args.out)}",
]
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
    script.write("\n".join(lines) + "\n")

# Render without a display
print(f"layout_picture: drawing {args.def_file}", flush=True)
environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script.name],
                        env=environment, capture_output=True, text=True)
os.unlink(script.name)
if result.returncode != 0 or not os.path.exists(args.out):
    sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
    sys.exit(1)
print(f"layout_picture: wrote {args.out}")
