#!/usr/bin/env python3
# Hold buffer share of a level

import argparse
import glob
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LIMITS = {"ulc_port": 0.08, "ulc_top": 0.10}
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The timing repair names every buffer that it inserts for hold hold<N>
HOLD_NAME = r"^hold\d+$"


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


def read_components(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise ReadError("no DESIGN or COMPONENTS section in " + path)
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ReadError("unparsed component: " + statement[:120])
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise ReadError("COMPONENTS declares %s, found %d" % (section.group(1), len(components)))
    return design.group(1), components


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers as a share of standard-cell area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of blocks beyond the platform's")
    parser.add_argument("--level", choices=sorted(LIMITS), help="default: the DEF's design")
    parser.add_argument("--limit", type=float, help="largest share; default by level")
    parser.add_argument("--pattern", default=HOLD_NAME, help="instance names of hold buffers")
    parser.add_argument("--require-repair", action="store_true",
                        help="fail when no hold buffer is found, for databases after hold repair")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(PLATFORM_LEF, "fake*.lef"))) + args.lef
    print("Reading %s with %d LEF files" % (args.def_file, len(lefs)))
    try:
        masters = read_lef(lefs)
        design, components = read_components(args.def_file)
    except (OSError, ReadError, UnicodeDecodeError) as error:
        print("FAIL: cannot read: %s" % error)
        return 1
    level = args.level or design
    if args.limit is None and level not in LIMITS:
        print("FAIL: no limit for design %s" % level)
        return 1
    limit = args.limit if args.limit is not None else LIMITS[level]

    # Sum standard-cell area, leaving out physical cells and blocks
    hold = re.compile(args.pattern)
    standard_area = 0.0
    hold_area = 0.0
    hold_count = 0
    hold_masters = {}
    unknown = set()
    for name, master in components:
        entry = masters.get(master)
        if entry is None or entry["size"] is None:
            unknown.add(master)
            continue
        cell_class = entry["class"] or ""
        if not cell_class.startswith("CORE") or cell_class in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            continue
        area = entry["size"][0] * entry["size"][1]
        standard_area += area
        if hold.match(name):
            hold_area += area
            hold_count += 1
            hold_masters[master] = hold_masters.get(master, 0) + 1
    if unknown:
        print("FAIL: no LEF size for " + " ".join(sorted(unknown)))
        return 1
    if standard_area <= 0:
        print("FAIL: no standard cells in " + args.def_file)
        return 1

    print("Level %s: standard-cell area %.1f um2" % (level, standard_area))
    print("Hold buffers (instances matching %s): %d, %.1f um2" % (args.pattern, hold_count, hold_area))
    for master in sorted(hold_masters):
        print("  %-24s %6d" % (master, hold_masters[master]))
    if hold_count == 0 and args.require_repair:
        print("FAIL: no hold buffers found after hold repair; check the instance names")
        return 1
    share = hold_area / standard_area
    if share > limit:
        print("FAIL: hold buffers take %.2f%% of the standard-cell area, over %.1f%%" % (100 * share, 100 * limit))
        return 1
    print("PASS: hold buffers take %.2f%% of the standard-cell area, within %.1f%%" % (100 * share, 100 * limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
