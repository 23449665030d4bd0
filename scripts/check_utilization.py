#!/usr/bin/env python3
# Partition utilization and top channels

import argparse
import glob
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ReadError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (design and units and die and section):
        raise ReadError("DESIGN, UNITS, a rectangular DIEAREA or COMPONENTS missing in " + path)
    scale = float(units.group(1))
    die = tuple(int(die.group(index)) / scale for index in range(1, 5))

    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        rows.append((match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                     int(match.group(6)), int(match.group(7)), int(match.group(8)) / scale, int(match.group(9)) / scale))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise ReadError("unparsed ROW statements in " + path)

    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ReadError("unparsed component: " + statement[:120])
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
        })
    if len(components) != int(section.group(1)):
        raise ReadError("COMPONENTS declares %s, found %d" % (section.group(1), len(components)))
    return design.group(1), die, rows, components


def outline(component, size):
    x, y, orient = component["place"]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_partition(args, design, rows, components, masters):
    if not rows:
        print("FAIL: no rows, so no core, in " + args.def_file)
        return 1

    # Core: the box around every row, one row pitch high at the top
    row_heights = sorted({row[2] for row in rows})
    if len(row_heights) < 2:
        print("FAIL: a single row gives no row pitch")
        return 1
    pitch = min(high - low for low, high in zip(row_heights, row_heights[1:]))
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(x + count_x * step_x for _, x, _, count_x, _, step_x, _ in rows),
            max(y + (count_y - 1) * step_y for _, _, y, _, count_y, _, step_y in rows) + pitch)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("Core (%.2f %.2f) (%.2f %.2f): %.1f um2" % (core[0], core[1], core[2], core[3], core_area))

    standard = 0.0
    physical = 0.0
    macro = 0.0
    for component in components:
        entry = masters[component["master"]]
        area = entry["size"][0] * entry["size"][1]
        cell_class = entry["class"] or ""
        if cell_class.startswith("BLOCK"):
            macro += area
        elif cell_class in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(component["master"]):
            physical += area
        else:
            standard += area
    utilization = (standard + macro) / core_area
    print("Standard cells %.1f um2, macros %.1f um2, taps and fillers %.1f um2 (not counted)" % (standard, macro, physical))
    print("Utilization (standard cells + macros) / core: %.2f%%; with taps and fillers %.2f%%"
          % (100 * utilization, 100 * (standard + macro + physical) / core_area))
    if utilization > args.utilization:
        print("FAIL: utilization %.2f%% is over %.1f%%" % (100 * utilization, 100 * args.utilization))
        return 1
    print("PASS: utilization %.2f%% is within %.1f%%" % (100 * utilization, 100 * args.utilization))
    return 0


def check_top(args, design, die, components, masters):
    partitions = []
    macros = []
    for component in components:
        entry = masters[component["master"]]
        if not (entry["class"] or "").startswith("BLOCK"):
            continue
        if component["place"] is None:
            print("FAIL: block %s is not placed" % component["name"])
            return 1
        box = outline(component, entry["size"])
        if component["master"] == args.partition:
            partitions.append((component["name"], box))
        else:
            macros.append((component["name"], box))
    print("Die (%.2f %.2f) (%.2f %.2f), %d partitions, %d other blocks" % (die + (len(partitions), len(macros))))
    if len(partitions) != args.partitions:
        print("FAIL: %d instances of %s, expected %d" % (len(partitions), args.partition, args.partitions))
        return 1

    # The gap on each side of a partition, to the nearest partition facing it or to the die edge
    failures = 0
    gaps = {}
    for name, box in sorted(partitions):
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            print("  %s lies outside the die" % name)
            failures += 1
        for side in ("west", "east", "south", "north"):
            horizontal = side in ("west", "east")
            nearest = None
            for other_name, other in partitions:
                if other_name == name:
                    continue
                if horizontal:
                    overlap = min(box[3], other[3]) - max(box[1], other[1])
                    gap = box[0] - other[2] if side == "west" else other[0] - box[2]
                    facing = other[2] <= box[0] + 1e-6 if side == "west" else other[0] >= box[2] - 1e-6
                else:
                    overlap = min(box[2], other[2]) - max(box[0], other[0])
                    gap = box[1] - other[3] if side == "south" else other[1] - box[3]
                    facing = other[3] <= box[1] + 1e-6 if side == "south" else other[1] >= box[3] - 1e-6
                if overlap > 0 and min(box[2], other[2]) > max(box[0], other[0]) and \
                        min(box[3], other[3]) > max(box[1], other[1]):
                    print("  %s overlaps %s" % (name, other_name))
                    failures += 1
                if overlap > 0 and facing and (nearest is None or gap < nearest[1]):
                    nearest = (other_name, gap, other)
            if nearest is None:
                edge = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}[side]
                key = (name, "die " + side)
                gaps[key] = (edge, None)
            else:
                pair = tuple(sorted((name, nearest[0])))
                low = nearest[2] if side in ("west", "south") else box
                high = box if side in ("west", "south") else nearest[2]
                span = (low[2], high[0]) if horizontal else (low[3], high[1])
                gaps[pair] = (nearest[1], (horizontal, span))

    # A gap between columns that holds a block of the top is the top column, not a channel
    widest = 0.0
    channels = 0
    for key, (gap, between) in sorted(gaps.items()):
        column = False
        if between is not None and between[0]:
            low, high = between[1]
            column = any(box[0] >= low - 1e-6 and box[2] <= high + 1e-6 for _, box in macros)
        if column:
            print("  %-30s %7.2f um  top column" % (" - ".join(key), gap))
            continue
        widest = max(widest, gap)
        channels += 1
        verdict = "ok" if 0 <= gap <= args.channel + 1e-6 else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print("  %-30s %7.2f um  %s" % (" - ".join(key), gap, verdict))
    if failures:
        print("FAIL: %d channels outside 0 to %.1f um, or partitions misplaced" % (failures, args.channel))
        return 1
    print("PASS: %d channels, the widest %.2f um, within %.1f um" % (channels, widest, args.channel))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Partition utilization, or the top's channel widths, from a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of blocks beyond the platform's")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--partition", default="ulc_port", help="partition master at the top")
    parser.add_argument("--partitions", type=int, default=8)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(PLATFORM_LEF, "fake*.lef"))) + args.lef
    print("Reading %s with %d LEF files" % (args.def_file, len(lefs)))
    try:
        masters = read_lef(lefs)
        design, die, rows, components = read_def(args.def_file)
    except (OSError, ReadError, UnicodeDecodeError) as error:
        print("FAIL: cannot read: %s" % error)
        return 1
    unknown = sorted({c["master"] for c in components if masters.get(c["master"], {}).get("size") is None})
    if unknown:
        print("FAIL: no LEF size for " + " ".join(unknown))
        return 1

    if any(c["master"] == args.partition for c in components):
        print("Top %s: channels between %s instances and to the die edge" % (design, args.partition))
        return check_top(args, design, die, components, masters)
    print("Partition %s: utilization" % design)
    return check_partition(args, design, rows, components, masters)


if __name__ == "__main__":
    sys.exit(main())
