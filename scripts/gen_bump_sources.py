#!/usr/bin/env python3
"""Bump feed points for the top's static IR-drop check"""

import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
POINT_STEP = 4.0
NETS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def read_def(path, layer):
    """Return the die box and the stripes of each supply net on one layer."""
    units = None
    die = None
    stripes = {net: [] for net in NETS}
    net = None
    in_special = False
    shape = re.compile(r"(?:NEW\s+)?(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(?:\(\s*(\S+)\s+(\S+)\s*\)|(\w+))")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and text.startswith("- "):
                net = text.split()[1]
            elif in_special and net in stripes and (" + SHAPE " in text):
                match = shape.search(text)
                if match is None:
                    sys.exit(f"FAIL: unparsed supply shape: {text}")
                if match.group(1) != layer or match.group(7) is not None:
                    continue
                width = float(match.group(2))
                x1, y1 = float(match.group(3)), float(match.group(4))
                x2 = x1 if match.group(5) == "*" else float(match.group(5))
                y2 = y1 if match.group(6) == "*" else float(match.group(6))
                if x1 != x2:
                    continue
                stripes[net].append((x1, min(y1, y2), max(y1, y2), width))
    if units is None or die is None:
        sys.exit("FAIL: no UNITS or DIEAREA in the layout")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for net in stripes:
        stripes[net] = [(x * scale, y1 * scale, y2 * scale, w * scale) for x, y1, y2, w in stripes[net]]
    return die, stripes


def bump_points(die, net_stripes, start):
    """Feed points along the net's stripe under each bump of its grid."""
    x_low, y_low, x_high, y_high = die
    points = []
    bumps = 0
    bump_y = y_low + start[1]
    while bump_y <= y_high - PAD / 2:
        bump_x = x_low + start[0]
        while bump_x <= x_high - PAD / 2:
            # Feed every stripe of the net under the bump, along its overlap
            under = [s for s in net_stripes if abs(s[0] - bump_x) <= PAD / 2
                     and s[1] < bump_y + PAD / 2 and s[2] > bump_y - PAD / 2]
            if not under:
                # No stripe under the pad: the bump is set on the nearest one that spans it
                spanning = [s for s in net_stripes if s[1] <= bump_y - PAD / 2 and s[2] >= bump_y + PAD / 2]
                if not spanning:
                    sys.exit(f"FAIL: no stripe reaches the bump at {bump_x:.1f} {bump_y:.1f}")
                nearest = min(spanning, key=lambda s: abs(s[0] - bump_x))
                under = [(nearest[0], bump_y - PAD / 2, bump_y + PAD / 2, nearest[3])]
            bumps += 1
            for stripe_x, low, high, _ in under:
                offset = -PAD / 2 + POINT_STEP / 2
                while offset < PAD / 2:
                    y = bump_y + offset
                    if low <= y <= high:
                        points.append((round(stripe_x, 3), round(y, 3)))
                    offset += POINT_STEP
            bump_x += PITCH
        bump_y += PITCH
    return bumps, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, stripes = read_def(args.def_path, args.layer)
    lines = [
        "# Bump feed points of ulc_top, written by scripts/gen_bump_sources.py",
        f"# from the top's layout: {PAD:.0f} um bumps on a {PITCH:.0f} um grid for each rail,",
        f"# fed at points {POINT_STEP:.0f} um apart along each {args.layer} stripe of the rail under a bump.",
        "# Do not edit; run the script again when the die or the grid changes.",
        "",
        "[power]",
    ]
    for net, start in NETS.items():
        if not stripes[net]:
            sys.exit(f"FAIL: no {args.layer} stripes of {net}")
        bumps, points = bump_points(die, stripes[net], start)
        print(f"{net}: {len(stripes[net])} stripes, {bumps} bumps, {len(points)} feed points")
        body = ", ".join(f'["{args.layer}", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
