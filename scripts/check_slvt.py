#!/usr/bin/env python3
# SLVT share of a level

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


class ParseError(Exception):
    pass


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Split into statements, keeping escaped names whole
    statements = []
    current = []
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[position:end])
            position = end
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        position += 1
    tail = "".join(current).strip()
    if tail and tail != "endmodule":
        statements.append(tail)

    masters = []
    modules = 0
    instance = re.compile(r"^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(", re.S)
    for statement in statements:
        statement = re.sub(r"^(endmodule\s*)+", "", statement).strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"):
            continue
        match = instance.match(statement)
        if not match:
            raise ParseError("unparsed statement: " + statement[:120])
        masters.append(match.group(1))
    if modules == 0:
        raise ParseError("no module in " + path)
    return masters


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ParseError("no COMPONENTS section in " + path)
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError("unparsed component: " + statement[:120])
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise ParseError("COMPONENTS declares %s, found %d" % (section.group(1), len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=0.32, help="largest SLVT share (default 0.32)")
    args = parser.parse_args()

    print("Reading " + args.design)
    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        else:
            masters = netlist_masters(args.design)
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print("FAIL: cannot read %s: %s" % (args.design, error))
        return 1

    # Count logic cells by threshold; taps, fillers and decaps hold no logic
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    other = {}
    for master in masters:
        match = CELL.search(master)
        if not match:
            other[master] = other.get(master, 0) + 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    print("Instances %d: standard cells %d, physical cells %d, other %d" % (len(masters), cells, physical, sum(other.values())))
    for master in sorted(other):
        print("  not a standard cell: %s x%d" % (master, other[master]))
    if cells == 0:
        print("FAIL: no standard cells found in " + args.design)
        return 1

    for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print("  %-4s %7d  %5.1f%%" % (name, counts[vt], 100.0 * counts[vt] / cells))
    share = counts["SL"] / cells
    if share > args.limit:
        print("FAIL: SLVT share %.1f%% is over %.1f%%" % (100 * share, 100 * args.limit))
        return 1
    print("PASS: SLVT share %.1f%% is within %.1f%%" % (100 * share, 100 * args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
