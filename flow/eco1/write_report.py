#!/usr/bin/env python3
# Change report of a functional ECO

import argparse
import re
import sys


class ReportError(Exception):
    pass


def read_pairs(path):
    # Lines "key value ..." of a figures file
    pairs = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2:
                pairs[words[0]] = words[1:]
    return pairs


def read_changes(path):
    # The layout's change report: counts, the figure table and one line a change
    counts = {}
    figures = {}
    lists = {"added": [], "removed": [], "resized": [], "moved": [], "rerouted": []}
    in_table = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "figure":
                in_table = True
            elif words[0] in lists:
                in_table = False
                lists[words[0]].append(words[1:])
            elif in_table and len(words) == 3:
                figures[words[0]] = (words[1], words[2])
            elif len(words) == 2 and re.match(r"^(cells|nets)_", words[0]):
                counts[words[0]] = int(words[1])
    if "cells_added" not in counts or not figures:
        raise ReportError("%s has no counts or figures" % path)
    return counts, figures, lists


def read_utilization(path):
    text = open(path).read()
    area = re.search(r"Standard cells ([0-9.]+) um2", text)
    share = re.search(r"Utilization \(standard cells \+ macros\) / core: ([0-9.]+)%", text)
    verdict = re.search(r"^(PASS|FAIL): .*$", text, re.M)
    if not (area and share and verdict):
        raise ReportError("unparsed utilization report %s" % path)
    return float(area.group(1)), float(share.group(1)), verdict.group(0)


def read_arrivals(path):
    # Flop arrivals by clock from check_clock_tree.tcl
    flops = {}
    ended = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["sink"] and len(words) == 5 and words[2] == "flop":
                flops.setdefault(words[1], []).append(float(words[4]))
            elif words[:3] == ["end", "unread", "0"]:
                ended = True
            elif words[:1] in (["unread"], ["end"]):
                raise ReportError("%s: the timer could not read an arrival" % path)
    if not ended:
        raise ReportError("%s is cut short" % path)
    return flops


def main():
    parser = argparse.ArgumentParser(description="Write the change report of a functional ECO")
    parser.add_argument("--cones", required=True, help="endpoint report of the cone comparison")
    parser.add_argument("--changes", required=True, help="change report of the layout session")
    parser.add_argument("--patch", required=True, help="patch report of the layout session")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the patch's cells")
    parser.add_argument("--release-utilization", required=True)
    parser.add_argument("--utilization", required=True)
    parser.add_argument("--release-routed", required=True, help="routed figures of the release")
    parser.add_argument("--routed", required=True, help="routed figures of the ECO")
    parser.add_argument("--clock", nargs=3, action="append", default=[], metavar=("CORNER", "RELEASE", "ECO"),
                        help="flop arrivals of one corner, release and ECO")
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", required=True, help="list of cells that the frozen check must pass over")
    args = parser.parse_args()

    try:
        cones = read_pairs(args.cones)
        counts, figures, lists = read_changes(args.changes)
        patch = read_pairs(args.patch)
        release_area, release_share, _ = read_utilization(args.release_utilization)
        area, share, verdict = read_utilization(args.utilization)
        release_routed = read_pairs(args.release_routed)
        routed = read_pairs(args.routed)
        clocks = [(corner, read_arrivals(before), read_arrivals(after)) for corner, before, after in args.clock]
        patch_lines = [line.rstrip("\n") for line in open(args.patch)]
    except (OSError, ReportError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1
    if "router_markers" not in routed or "patched_figures" not in patch:
        print("FAIL: no router markers or patched figures")
        return 1

    registers = {line.split()[3].rstrip(":") for line in patch_lines if line.startswith("clock and scan ")}
    added = [entry for entry in lists["added"]]
    from_patch = [entry for entry in added if entry[0].startswith(args.prefix) or entry[0] in registers]
    swept = {line.split()[1] for line in patch_lines if line.startswith("swept ")}
    removed_registers = {line.split()[2] for line in patch_lines if line.startswith("removed register ")}
    removed_by_patch = [entry for entry in lists["removed"] if entry[0] in swept or entry[0] in removed_registers]
    patched = dict(zip(patch["patched_figures"][0::2], patch["patched_figures"][1::2]))

    lines = ["ECO 1 of ulc_port", ""]
    lines.append("Endpoints")
    for key in ("endpoints_changed", "endpoints_proved_equal", "registers_added", "registers_removed",
                "cells_copied", "signals_reused", "area_copied_um2"):
        lines.append("  %-26s %s" % (key, " ".join(cones.get(key, ["?"]))))
    for key in ("endpoint_setup_wns", "endpoint_hold_wns"):
        lines.append("  %-26s %s" % (key, " ".join(patch.get(key, ["?"]))))
    lines.append("")

    lines.append("Cells")
    lines.append("  %-26s %d (%d of the patch, %d of the repair)" % ("added", len(added), len(from_patch),
                                                                     len(added) - len(from_patch)))
    lines.append("  %-26s %d (%d of the patch, %d of the repair)" % ("removed", len(lists["removed"]),
                                                                     len(removed_by_patch),
                                                                     len(lists["removed"]) - len(removed_by_patch)))
    lines.append("  %-26s %d" % ("resized", len(lists["resized"])))
    lines.append("  %-26s %d" % ("moved", len(lists["moved"])))
    lines.append("  %-26s %d" % ("nets rerouted", counts.get("nets_rerouted", 0)))
    lines.append("  %-26s %.1f um2 to %.1f um2 (%+.1f um2)" % ("standard cell area", release_area, area,
                                                             area - release_area))
    lines.append("  %-26s %.2f%% to %.2f%%" % ("utilization", release_share, share))
    lines.append("  %s" % verdict)
    lines.append("  %-26s %s" % ("router markers", " ".join(routed["router_markers"])))
    lines.append("")

    lines.append("Timing, ps and counts (release, patched before repair, ECO)")
    for key, (before, after) in figures.items():
        lines.append("  %-22s %10s %10s %10s" % (key, before, patched.get(key, "?"), after))
    lines.append("")

    lines.append("Clock arrivals at the flops, ps (release, ECO)")
    lines.append("  %-10s %-6s %6s %8s %8s %8s   %6s %8s %8s %8s" % ("clock", "corner", "flops", "min", "max", "skew",
                                                                    "flops", "min", "max", "skew"))
    for corner, before, after in clocks:
        for clock in sorted(set(before) | set(after)):
            row = []
            for arrivals in (before.get(clock, []), after.get(clock, [])):
                if arrivals:
                    row.append("%6d %8.1f %8.1f %8.1f" % (len(arrivals), min(arrivals), max(arrivals),
                                                          max(arrivals) - min(arrivals)))
                else:
                    row.append("%6s %8s %8s %8s" % ("-", "-", "-", "-"))
            lines.append("  %-10s %-6s %s   %s" % (clock, corner, row[0], row[1]))
    lines.append("")

    lines.append("Clock and scan of the new flops")
    lines += ["  " + line for line in patch_lines if line.startswith("clock and scan ") or line.startswith("removed register ")]
    lines.append("")
    lines.append("Changes, one a line")
    for kind in ("added", "removed", "resized", "moved"):
        lines += ["  %s %s" % (kind, " ".join(entry)) for entry in lists[kind]]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Removed and moved cells leave the start's placement, and new flops join the clock tree
    names = [entry[0] for entry in lists["removed"] + lists["moved"]]
    names += [entry[0] for entry in added if len(entry) > 1 and re.match(r"^(SDF|DFF)", entry[1])]
    with open(args.frozen, "w") as out:
        out.write("[frozen]\nexcept = [\n%s\n]\n" % ",\n".join('  "%s"' % name.replace("\\", "") for name in names))
    print("\n".join(lines[:lines.index("Clock and scan of the new flops")]))
    print("Report in %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
