#!/usr/bin/env python3
# Sign-off tables

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clock_tree as clock_check  # noqa: E402
import check_hold_buffers as hold_check  # noqa: E402

LEVELS = ("ulc_port", "ulc_top")
TITLES = {"ulc_port": "Partition", "ulc_top": "Top"}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCK_CORNERS = (("SS", "WC"), ("FF", "BC"))
NEAR_HOLD = (10.0, 20.0)

# Partition inputs that come from the block's own pins through the top
PARTITION_BLOCK_INPUTS = re.compile(r"^(fh_\w+|rst_rx_n|scan_en|test_mode)(\[\d+\])?$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
MACRO = re.compile(r"^fake")
DELAY_CELL = re.compile(r"^HB\d")
PARTITION = "ulc_port"
WEIGHT_RAMS = re.compile(r"^u_weights\.")
PLANNED_LEAD = (8.0, 22.0)

# Hold buffer classes, in the order that decides them
CLASSES = (
    ("scan heads", "scan chain heads: a scan input, scan output or partition scan pin"),
    ("scan links", "scan chain links: a register to the next register's SI pin"),
    ("SRAM inputs", "data, address and enable pins of a macro"),
    ("ports to partitions", "paths from the level's input ports straight to a partition's pins"),
    ("partition interface", "other paths into or out of a partition's pins"),
    ("block ports", "paths from the level's input ports or to its output ports"),
    ("clock pairs", "a register of one clock to a register of another"),
    ("other", "a register to a register of the same clock"),
    ("not timed", "no hold check was found at the endpoint"),
)

# Planned hold buffer budget of each hazard (% of standard-cell area)
BUDGETS = {
    "ulc_port": {"scan": 2.0, "SRAM inputs": 3.0, "partition interface": 2.0, "block ports": 0.0,
                 "clock pairs": 0.0, "other": 1.0},
    "ulc_top": {"scan": 3.0, "SRAM inputs": 3.0, "partition interface": 0.0, "block ports": 1.0,
                "clock pairs": 1.0, "other": 2.0},
}


class ReadError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ReadError("missing file " + path)
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off report of a level
def read_report(signoff, level, suffix=""):
    path = need(os.path.join(signoff, level, "report.json"))
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise ReadError("%s: %s" % (path, error))
    for key in ("verdict", "figures", "inputs", "checks"):
        if key not in report:
            raise ReadError("%s has no %s" % (path, key))
    if report.get("name") != level + suffix:
        raise ReadError("%s is the report of %s, not %s" % (path, report.get("name"), level + suffix))
    return report


def check_commit(report, level, commit, root):
    committed = {path: digest for path, digest in report["inputs"].items() if not path.startswith("build/")}
    if not committed:
        raise ReadError("the %s report lists no committed inputs" % level)
    for path, digest in sorted(committed.items()):
        shown = subprocess.run(["git", "-C", root, "show", "%s:%s" % (commit, path)], capture_output=True)
        if shown.returncode != 0:
            raise ReadError("%s is not in commit %s" % (path, commit))
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            raise ReadError("%s at commit %s is not the file that the %s run read" % (path, commit, level))
    return len(committed)


def check_layout(report, level, def_path):
    entries = [(path, digest) for path, digest in report["inputs"].items() if path.endswith("/%s/final.def" % level)]
    # An ECO run also reads its start layout, so take the one given here
    given = [entry for entry in entries if os.path.abspath(def_path).endswith("/" + entry[0])]
    if len(given) == 1:
        entries = given
    if len(entries) != 1:
        raise ReadError("the %s report names no single layout %s/final.def" % (level, level))
    if sha256(def_path) != entries[0][1]:
        raise ReadError("%s is not the layout that the %s run signed off" % (def_path, level))


# Hold slack of every endpoint, from the timer's facts of the run
def read_hold(signoff, level, mode, corner, report):
    path = need(os.path.join(signoff, level, "timing", mode, corner, "sta.tsv"))
    slacks = {}
    worst = None
    ended = False
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "slack" and len(fields) > 1 and fields[1] == "min":
                if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
                    raise ReadError("%s:%d: unparsed hold slack: %s" % (path, number, line.strip()))
                try:
                    slack = float(fields[4]) * 1000
                except ValueError:
                    raise ReadError("%s:%d: unparsed slack %s" % (path, number, fields[4]))
                endpoint, startpoint = fields[5], fields[6]
                if endpoint not in slacks or slack < slacks[endpoint][0]:
                    slacks[endpoint] = (slack, startpoint)
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
                worst = float(fields[2]) * 1000
    if not ended:
        raise ReadError("%s has no end line; the timer may have stopped" % path)
    if not slacks or worst is None:
        raise ReadError("%s has no hold slacks" % path)

    # The worst slack must agree with the report's own figure
    figure = report["figures"].get("hold_slack_%s_%s_ns" % (mode, corner))
    if figure is None:
        raise ReadError("the %s report has no hold slack figure for %s %s" % (level, mode, corner))
    lowest = min(slack for slack, _ in slacks.values())
    if abs(lowest - figure * 1000) > 0.5 or abs(worst - lowest) > 0.5:
        raise ReadError("%s: worst hold slack %.1f ps, the report says %.1f ps" % (path, lowest, figure * 1000))
    return slacks


# Cell views
def read_views(paths):
    views = hold_check.read_lef(paths)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    views[macro].setdefault("pins", {})
                elif macro and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2:
                    views[macro]["pins"][pin] = words[1]
                elif macro and words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return views


# Routed layout: cells, ports and nets
def read_layout(path):
    cells = {}
    ports = {}
    nets = []
    section = None
    name = None
    header = []
    connecting = False
    declared = {}

    def close_net():
        text = " ".join(header).split(" + ", 1)[0]
        pins = [(owner.replace("\\", ""), pin.replace("\\", ""))
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
        nets.append((name, pins))

    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:] == [section]:
                if section == "NETS" and name is not None:
                    raise ReadError("%s:%d: net %s does not end" % (path, number, name))
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise ReadError("%s:%d: unparsed component" % (path, number))
                    cells[words[1].replace("\\", "")] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                    ports[pin] = None
                if "DIRECTION" in words:
                    ports[pin] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-" and name is None:
                    name = words[1]
                    header = [line.strip()]
                    connecting = " + " not in line
                elif name is not None and connecting:
                    if words[0].startswith("+"):
                        connecting = False
                    else:
                        header.append(line.strip())
                if name is not None and line.rstrip().endswith(";"):
                    close_net()
                    name = None
    for section, count in (("COMPONENTS", len(cells)), ("PINS", len(ports)), ("NETS", len(nets))):
        if section not in declared:
            raise ReadError("%s has no %s section" % (path, section))
        if declared[section] != count:
            raise ReadError("%s: %s declares %d, found %d" % (path, section, declared[section], count))
    if any(direction is None for direction in ports.values()):
        raise ReadError("%s: a pin has no direction" % path)
    return cells, ports, nets


class Netlist:
    def __init__(self, cells, ports, nets, views):
        self.cells = cells
        self.ports = ports
        self.views = views
        self.loads = {}
        self.driver = {}
        self.outputs = {}
        self.inputs = {}
        missing = set(master for master in cells.values() if master not in views)
        if missing:
            raise ReadError("no LEF view of " + " ".join(sorted(missing)))
        for name, pins in nets:
            loads = []
            for owner, pin in pins:
                if owner == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                    continue
                master = cells.get(owner)
                if master is None:
                    raise ReadError("net %s names no cell %s" % (name, owner))
                direction = views[master].get("pins", {}).get(pin)
                if direction is None:
                    raise ReadError("%s has no pin %s" % (master, pin))
                if direction == "OUTPUT":
                    self.driver[name] = (owner, pin)
                    self.outputs.setdefault(owner, []).append(name)
                else:
                    loads.append((owner, pin))
                    self.inputs.setdefault(owner, []).append((pin, name))
            self.loads[name] = loads

    def kind(self, owner):
        if owner == "PIN":
            return "port"
        master = self.cells[owner]
        if master == PARTITION:
            return "partition"
        if MACRO.match(master):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    # Timing endpoints that the output of a cell reaches through logic
    def endpoints(self, cell, limit=5000):
        found = set()
        seen = {cell}
        queue = [cell]
        while queue:
            current = queue.pop()
            for net in self.outputs.get(current, []):
                for owner, pin in self.loads[net]:
                    kind = self.kind(owner)
                    if kind == "port":
                        found.add(pin)
                    elif kind == "logic":
                        if owner not in seen:
                            seen.add(owner)
                            queue.append(owner)
                    else:
                        found.add("%s/%s" % (owner, pin))
            if len(seen) > limit:
                raise ReadError("the fan-out of %s passes %d cells" % (cell, limit))
        return found

    # Registers whose outputs reach the given pins through logic
    def registers_before(self, pins, limit=20000):
        found = set()
        seen = set()
        queue = list(pins)
        while queue:
            owner, pin = queue.pop()
            net = dict(self.inputs.get(owner, [])).get(pin)
            if net is None or net not in self.driver:
                continue
            source, _ = self.driver[net]
            if source in seen or source == "PIN":
                continue
            seen.add(source)
            kind = self.kind(source)
            if kind == "register":
                found.add(source)
            elif kind == "logic":
                queue += [(source, inner) for inner, _ in self.inputs.get(source, [])]
            if len(seen) > limit:
                raise ReadError("the fan-in of %s passes %d cells" % (pins[0][0], limit))
        return found


def split_pin(name, ports):
    if name in ports:
        return "PIN", name
    if "/" not in name:
        raise ReadError("cannot place timing pin " + name)
    return name.rsplit("/", 1)


class Classifier:
    def __init__(self, level, netlist, domains):
        self.level = level
        self.netlist = netlist
        self.domains = domains

    def owner_kind(self, owner):
        if owner == "PIN":
            return "port"
        if owner not in self.netlist.cells:
            raise ReadError("timing names no cell %s of the layout" % owner)
        return self.netlist.kind(owner)

    def __call__(self, endpoint, startpoint):
        ports = self.netlist.ports
        end_owner, end_pin = split_pin(endpoint, ports)
        end_kind = self.owner_kind(end_owner)
        start_owner = start_pin = start_kind = None
        if startpoint is not None:
            start_owner, start_pin = split_pin(startpoint, ports)
            start_kind = self.owner_kind(start_owner)

        # Scan chains
        scan_ends = end_pin == "SI" or (end_kind in ("port", "partition") and end_pin.startswith("scan_out")) \
            or (end_kind == "partition" and end_pin.startswith("scan_in"))
        scan_starts = start_kind in ("port", "partition") and start_pin.startswith(("scan_in", "scan_out"))
        if scan_ends or scan_starts:
            if end_kind in ("port", "partition") or start_kind in ("port", "partition"):
                return "scan heads", ""
            return "scan links", ""

        if end_kind == "macro":
            return "SRAM inputs", ""

        # Interfaces of the level
        if self.level == "ulc_top":
            if end_kind == "partition" and start_kind == "port":
                return "ports to partitions", ""
            if end_kind == "partition" or start_kind == "partition":
                return "partition interface", ""
            if end_kind == "port" or start_kind == "port":
                return "block ports", ""
        else:
            if start_kind == "port":
                if PARTITION_BLOCK_INPUTS.match(start_pin):
                    return "block ports", ""
                return "partition interface", ""
            if end_kind == "port":
                return "partition interface", ""

        if startpoint is None:
            return "not timed", ""
        launch = self.domains.get(start_owner, set())
        capture = self.domains.get(end_owner, set())
        if launch and capture and not launch & capture:
            return "clock pairs", "%s to %s" % ("/".join(sorted(launch)), "/".join(sorted(capture)))
        return "other", ""


# Output helpers
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def ps(value):
    return "%.1f" % value


def main():
    parser = argparse.ArgumentParser(description="Write the hold, hold-buffer and clock tables of a sign-off run")
    parser.add_argument("--signoff", required=True, help="folder with ulc_port/ and ulc_top/ sign-off runs")
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--port-lef", required=True, help="the partition's abstract, for the top")
    parser.add_argument("--clock-dir", required=True, help="arrival files of the clock tree check")
    parser.add_argument("--commit", required=True, help="commit that the sign-off runs were made from")
    parser.add_argument("--root", default=".", help="project root, for the commit's files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name-suffix", default="", help="ending of the configurations' names, such as _eco1")
    args = parser.parse_args()

    try:
        lines = build(args)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        return 1
    with open(args.out + ".new", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print("Wrote " + args.out)
    return 0


def build(args):
    reports = {}
    for level in LEVELS:
        print("Reading the %s sign-off report" % level)
        reports[level] = read_report(args.signoff, level, args.name_suffix)
        count = check_commit(reports[level], level, args.commit, args.root)
        print("  verdict SIGNOFF %s, %d committed inputs match %s" % (reports[level]["verdict"], count, args.commit))

    # Cell views
    lef_dir = hold_check.PLATFORM_LEF
    platform = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    platform += sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
    if not platform:
        raise ReadError("no platform LEF in " + lef_dir)
    views = read_views(platform + [need(args.port_lef)])

    # Layouts, checked against the runs
    netlists = {}
    for level, path in (("ulc_port", args.port_def), ("ulc_top", args.top_def)):
        print("Reading the %s layout %s" % (level, path))
        check_layout(reports[level], level, need(path))
        netlists[level] = Netlist(*read_layout(path), views)

    # Clock arrivals of the clock tree check
    arrivals = {}
    for level in LEVELS:
        for corner, name in CLOCK_CORNERS:
            path = need(os.path.join(args.clock_dir, "%s_%s.txt" % (level, name)))
            print("Reading clock arrivals " + path)
            try:
                arrivals[level, corner] = clock_check.read_arrivals(path)
            except clock_check.ReadError as error:
                raise ReadError(str(error))
            for clock, sinks in arrivals[level, corner][1].items():
                for _, pin, _ in sinks:
                    owner = pin.rsplit("/", 1)[0]
                    if owner not in netlists[level].cells:
                        raise ReadError("%s names %s, which is not in the %s layout" % (path, owner, level))

    # Clock of each register and macro
    domains = {}
    for level in LEVELS:
        domains[level] = {}
        for clock, sinks in arrivals[level, "SS"][1].items():
            for _, pin, _ in sinks:
                domains[level].setdefault(pin.rsplit("/", 1)[0], set()).add(clock)

    # Hold slack of every endpoint
    hold = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                hold[level, mode, corner] = read_hold(args.signoff, level, mode, corner, reports[level])
        print("Read hold slacks of %s in %d modes and corners" % (level, len(MODES) * len(CORNERS)))

    verdicts = ", ".join("%s SIGNOFF %s" % (level, reports[level]["verdict"]) for level in LEVELS)
    lines = [".. Generated by scripts/gen_signoff_tables.py from the sign-off runs of commit %s (%s)."
             % (args.commit, verdicts), ".. Do not edit: run make tables after a sign-off run instead.", ""]
    title = "Sign-off tables"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph("These tables give the hold margins, the hold buffers and the clock insertion of both "
                       "levels as signed off at commit %s. Hold slack is read from the sign-off timing of every "
                       "endpoint. Hold buffers are counted on the routed layouts that these runs signed off, and "
                       "insertion delay is taken from the clock tree check on the same layouts with the runs' "
                       "extracted parasitics. You can regenerate the page with make tables." % args.commit)
    lines += table(["Level", "Verdict", "Sign-off version"],
                   [[level, "SIGNOFF %s" % reports[level]["verdict"], reports[level].get("version", "")]
                    for level in LEVELS])
    lines.append("")

    lines += hold_section(hold, netlists, domains)
    lines += buffer_section(hold, netlists, domains, views)
    lines += clock_section(arrivals, netlists)
    return lines


# Hold slack by level, mode and corner
def hold_section(hold, netlists, domains):
    lines = heading("Hold slack", "-")
    lines += paragraph("Each row gives the worst hold slack at one corner and mode, the number of endpoints "
                       "that have less than 10 ps and 20 ps of it, and the class of the worst endpoint, as defined "
                       "under Hold buffers. No endpoint may have a negative slack.")
    for level in LEVELS:
        classify = Classifier(level, netlists[level], domains[level])
        lines += heading("%s hold slack" % TITLES[level], "~")
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                slacks = hold[level, mode, corner]
                endpoint, (worst, startpoint) = min(slacks.items(), key=lambda item: item[1][0])
                below = [sum(1 for slack, _ in slacks.values() if slack < limit) for limit in NEAR_HOLD]
                failing = sum(1 for slack, _ in slacks.values() if slack < 0)
                kind, pair = classify(endpoint, startpoint)
                rows.append([mode, corner, len(slacks), ps(worst), below[0], below[1], failing,
                             "``%s``" % endpoint, kind + (" (%s)" % pair if pair else "")])
        lines += table(["Mode", "Corner", "Endpoints", "Worst (ps)", "< 10 ps", "< 20 ps", "Failing",
                        "Worst endpoint", "Class"], rows)
        lines.append("")
    return lines


# Hold buffers by the class of the endpoint that they serve
def buffer_section(hold, netlists, domains, views):
    lines = heading("Hold buffers", "-")
    lines += paragraph("A hold buffer is a cell that the timing repair inserted for hold, so its instance is "
                       "named ``hold`` and a number, as in the hold buffer check. Each buffer is followed from its "
                       "output through buffers and logic to the timing endpoints that it reaches. The buffer is "
                       "charged to the class of the endpoint with the least hold slack over both modes and all "
                       "corners, and the worst hold path to that endpoint gives the startpoint. The classes are "
                       "tried in the order of the table.")
    lines += table(["Class", "Endpoint"], [[name, text] for name, text in CLASSES])
    lines.append("")
    hold_name = re.compile(hold_check.HOLD_NAME)
    for level in LEVELS:
        netlist = netlists[level]
        classify = Classifier(level, netlist, domains[level])

        # Worst slack of each endpoint over modes and corners
        worst = {}
        for mode in MODES:
            for corner in CORNERS:
                for endpoint, (slack, startpoint) in hold[level, mode, corner].items():
                    if endpoint not in worst or slack < worst[endpoint][0]:
                        worst[endpoint] = (slack, startpoint)

        # Standard-cell area, as the hold buffer check counts it
        standard = 0.0
        for name, master in netlist.cells.items():
            view = views[master]
            cell_class = view["class"] or ""
            if not cell_class.startswith("CORE") or cell_class in hold_check.PHYSICAL_CLASSES \
                    or hold_check.PHYSICAL_NAMES.match(master):
                continue
            standard += view["size"][0] * view["size"][1]

        classes = {name: [0, 0.0] for name, _ in CLASSES}
        masters = {}
        pairs = {}
        mixed = 0
        buffers = sorted(name for name in netlist.cells if hold_name.match(name))
        print("Following %d hold buffers of %s" % (len(buffers), level))
        for name in buffers:
            master = netlist.cells[name]
            area = views[master]["size"][0] * views[master]["size"][1]
            masters.setdefault(master, [0, 0.0])
            masters[master][0] += 1
            masters[master][1] += area
            reached = netlist.endpoints(name)
            if not reached:
                raise ReadError("hold buffer %s reaches no endpoint" % name)
            kinds = set()
            chosen = None
            for endpoint in reached:
                slack, startpoint = worst.get(endpoint, (float("inf"), None))
                kind, pair = classify(endpoint, startpoint)
                kinds.add(kind)
                if chosen is None or slack < chosen[0]:
                    chosen = (slack, kind, pair)
            if len(kinds) > 1:
                mixed += 1
            _, kind, pair = chosen
            classes[kind][0] += 1
            classes[kind][1] += area
            if pair:
                pairs[pair] = pairs.get(pair, 0) + area
        total = sum(area for _, area in classes.values())

        # Delay cells that the rule leaves out, such as port buffers
        others = [views[master]["size"][0] * views[master]["size"][1] for name, master in netlist.cells.items()
                  if DELAY_CELL.match(master) and not hold_name.match(name)]

        lines += heading("%s hold buffers" % TITLES[level], "~")
        limit = 100 * hold_check.LIMITS[level]
        budgets = BUDGETS[level]
        rows = []
        for name, _ in CLASSES:
            count, area = classes[name]
            budget = budgets.get(name)
            planned = "-" if budget is None else "%.0f" % budget
            if name == "scan heads":
                planned = "%.0f, with links" % budgets["scan"]
            elif name == "scan links":
                planned = "(with heads)"
            rows.append([name, count, "%.2f" % area, "%.2f" % (100 * area / standard), planned])
        rows.append(["all", len(buffers), "%.2f" % total, "%.2f" % (100 * total / standard), "%.0f" % limit])
        lines += paragraph("The level has %.1f um2 of standard cells. The share is of that area, and the last "
                           "column gives the plan's budget for the matching hazard." % standard)
        lines += table(["Class", "Buffers", "Area (um2)", "Share (%)", "Budget (%)"], rows)
        lines.append("")
        result = "within" if 100 * total / standard <= limit else "over"
        several = "One of them reaches" if mixed == 1 else "%d of them reach" % mixed
        lines += paragraph("The hold buffers take %.2f%% of the standard-cell area, %s the limit of %.0f%%. %s "
                           "endpoints of more than one class. The level also holds %d delay cells (HB) under other names, such as "
                           "port buffers and rebuffers, with %.2f um2 (%.2f%%), which are not counted."
                           % (100 * total / standard, result, limit, several, len(others), sum(others),
                              100 * sum(others) / standard))
        if pairs:
            lines += table(["Clock pair", "Area (um2)"], [[pair, "%.2f" % area] for pair, area in sorted(pairs.items())])
            lines.append("")
        lines += table(["Cell", "Count", "Area (um2)"],
                       [[master, count, "%.2f" % area] for master, (count, area) in sorted(masters.items())])
        lines.append("")
    return lines


# Insertion delay and skew
def clock_section(arrivals, netlists):
    lines = heading("Clock insertion and skew", "-")
    lines += paragraph("Insertion delay is counted from the block's clock pin, as the mean of the early and "
                       "late arrival at each sink. The partition's own rows count from its pin, and the rows from "
                       "the block pin add the arrival at each partition's pin. Skew is the spread of the sinks' "
                       "arrivals. Across the levels it counts registers and macro clock pins, as the clock tree "
                       "check does. The weight RAM clocks are planned slightly early and are also given in a "
                       "table of their own.")
    weights = weight_rams(netlists["ulc_top"])
    for corner, _ in CLOCK_CORNERS:
        _, port_sinks, _ = arrivals["ulc_port", corner]
        _, top_sinks, top_ports = arrivals["ulc_top", corner]
        rows = []

        def values(sinks, clock, kinds):
            found = [arrival for kind, _, arrival in sinks.get(clock, []) if kind in kinds]
            if not found:
                raise ReadError("no %s sinks of %s at %s" % ("/".join(kinds), clock, corner))
            return found

        def row(clock, sinks, found, cap, skew_limit, count=None):
            low, high = min(found), max(found)
            misses = []
            if cap is not None and high > cap:
                misses.append("over cap")
            if skew_limit is not None and high - low > skew_limit:
                misses.append("over skew")
            verdict = ", ".join(misses) or ("met" if cap is not None or skew_limit is not None else "-")
            rows.append([clock, sinks, len(found) if count is None else count, ps(low), ps(high),
                         "-" if cap is None else "%.0f" % cap, ps(high - low),
                         "-" if skew_limit is None else "%.0f" % skew_limit, verdict])

        caps = clock_check.CAPS
        top_core = values(top_sinks, "clk_core", ("flop", "macro"))
        port_core = values(port_sinks, "clk_core", ("flop", "macro"))
        spine = {pin: arrival for pin, arrival in top_ports.get("clk_core", {}).items() if pin.endswith("/clk_core")}
        if len(spine) != 8:
            raise ReadError("%d partition clk_core pins at %s, not 8" % (len(spine), corner))
        row("clk_core", "top registers and RAMs", top_core, caps["ulc_top"]["clk_core"], clock_check.SKEW)
        row("clk_core", "partition sinks, from its pin", port_core, None, clock_check.SKEW)
        row("clk_core", "spine at the partition pins", list(spine.values()), None, None)
        through = [pin + inner for pin in spine.values() for inner in (min(port_core), max(port_core))]
        row("clk_core", "partition sinks, from the block pin", through, clock_check.PARTITION_CAPS["clk_core"], None,
            len(spine) * len(port_core))
        every = top_core + through
        row("clk_core", "all sinks, across the levels", every, None, clock_check.SKEW_ACROSS,
            len(top_core) + len(spine) * len(port_core))
        row("clk_cfg", "top registers", values(top_sinks, "clk_cfg", ("flop",)), caps["ulc_top"]["clk_cfg"],
            clock_check.SKEW)
        port_rx = values(port_sinks, "clk_rx", ("flop", "macro"))
        row("clk_rx", "partition sinks, from its pin", port_rx, None, clock_check.SKEW)
        for index in range(8):
            clock = "clk_rx%d" % index
            pin = top_ports.get(clock, {}).get("u_port%d/clk_rx" % index)
            if pin is None:
                raise ReadError("no arrival of %s at u_port%d/clk_rx at %s" % (clock, index, corner))
            row(clock, "partition sinks, from the block pin", [pin + inner for inner in port_rx],
                caps["ulc_top"]["clk_rx"], clock_check.SKEW)

        lines += heading("Corner %s" % corner, "~")
        lines += table(["Clock", "Sinks", "Count", "Earliest (ps)", "Latest (ps)", "Cap (ps)", "Skew (ps)",
                        "Skew limit (ps)", "Result"], rows)
        lines.append("")

        # Weight RAM clocks against the registers that write them
        ram_rows = []
        top_flops = {pin.rsplit("/", 1)[0]: arrival for kind, pin, arrival in top_sinks["clk_core"] if kind == "flop"}
        macros = {pin: arrival for kind, pin, arrival in top_sinks["clk_core"] if kind == "macro"}
        for macro, writers in sorted(weights.items()):
            pins = [pin for pin in macros if pin.startswith(macro + "/")]
            if len(pins) != 1:
                raise ReadError("%d clock pins of %s at %s" % (len(pins), macro, corner))
            timed = [top_flops[writer] for writer in writers if writer in top_flops]
            if len(timed) != len(writers):
                raise ReadError("%d registers that write %s have no clk_core arrival" % (len(writers) - len(timed), macro))
            mean = sum(timed) / len(timed)
            lead = mean - macros[pins[0]]
            verdict = "within plan"
            if lead < PLANNED_LEAD[0]:
                verdict = "short of plan"
            elif lead > PLANNED_LEAD[1]:
                verdict = "beyond plan"
            ram_rows.append(["``%s``" % pins[0], ps(macros[pins[0]]), len(timed), ps(min(timed)), ps(mean),
                             ps(max(timed)), ps(lead), "%.0f to %.0f" % PLANNED_LEAD, verdict])
        lines += paragraph("Weight RAM clocks at %s, against the mean arrival of the registers that write "
                           "them:" % corner)
        lines += table(["RAM clock pin", "Arrival (ps)", "Writers", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
                        "Lead (ps)", "Planned lead (ps)", "Result"], ram_rows)
        lines.append("")
    return lines


def weight_rams(netlist):
    found = {}
    for name, master in sorted(netlist.cells.items()):
        if not (MACRO.match(master) and WEIGHT_RAMS.match(name)):
            continue
        pins = [(name, pin) for pin, _ in netlist.inputs.get(name, [])
                if netlist.views[master]["pins"].get(pin) == "INPUT" and pin != "clk"]
        writers = netlist.registers_before(pins)
        if not writers:
            raise ReadError("no register writes %s" % name)
        found[name] = writers
    if len(found) != 3:
        raise ReadError("%d weight RAMs in the top layout, not 3" % len(found))
    return found


if __name__ == "__main__":
    sys.exit(main())
