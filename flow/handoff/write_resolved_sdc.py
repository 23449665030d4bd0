#!/usr/bin/env python3
# Resolved hand-off constraints

import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WIDTH = 100
TIME_UNITS = {-12: "ps", -9: "ns"}
CAPACITANCE_UNITS = {-15: "fF", -12: "pF"}


def complete(text):
    """True once the text is a whole Tcl command: braces, brackets and quotes closed."""
    braces = brackets = 0
    quoted = False
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif braces:
            braces += {"{": 1, "}": -1}.get(char, 0)
        elif char == '"':
            quoted = not quoted
        elif char == "{" and not quoted:
            braces += 1
        elif char == "[":
            brackets += 1
        elif char == "]":
            brackets -= 1
    return braces == 0 and brackets == 0 and not quoted and not escaped


def paragraphs(lines):
    """Groups of comment and command blocks between blank lines, with 1-based line numbers."""
    groups, group = [], []
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        if not text:
            if group:
                groups.append(group)
            group = []
        elif text.startswith("#"):
            group.append(("comment", index + 1, index + 1, lines[index].rstrip()))
        else:
            first = index
            command = lines[index]
            while not complete(command) and index + 1 < len(lines):
                index += 1
                command += "\n" + lines[index]
            group.append(("command", first + 1, index + 1, command))
        index += 1
    if group:
        groups.append(group)
    return groups


def read_record(path):
    settings, entries = {}, []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("!"):
            settings[fields[0][1:]] = fields[1:]
        elif not line:
            continue
        # sdc.tcl propagates each clock apart: join them into one command
        elif (fields[1] == "set_propagated_clock" and entries and entries[-1][:2] == (int(fields[0]), fields[1])
              and len(fields) == 3 and len(entries[-1][2]) == 1 and fields[2].startswith("@clocks ")):
            entries[-1][2][0] += fields[2][len("@clocks"):]
        else:
            entries.append((int(fields[0]), fields[1], fields[2:]))
    return settings, entries


def bus_names(names, buses):
    """Names with every whole bus given by its own name, in order of first appearance."""
    wanted = set(names)
    result = []
    for name in names:
        match = re.fullmatch(r"(.+)\[\d+\]", name)
        base = match.group(1) if match else None
        if base in buses and buses[base] <= wanted:
            if base not in result:
                result.append(base)
        else:
            result.append(name)
    return result


def tokens(command, words, buses):
    """The command's words for folding, an option kept with a short value."""
    result = [command]
    option = False
    for word in words:
        if word.startswith("="):
            parts = [word[1:]]
        else:
            kind, _, names = word[1:].partition(" ")
            names = names.split()
            if kind == "ports":
                names = bus_names(names, buses)
            if any(re.search(r"[\s{}\\]", name) for name in names):
                raise SystemExit(f"FAIL: a {kind} name needs quoting: {names}")
            if len(names) == 1:
                parts = [f"[get_{kind} {{{names[0]}}}]"]
            else:
                parts = [f"[get_{kind} {{{names[0]}"] + names[1:-1] + [f"{names[-1]}}}]"]
        if option and len(parts) == 1:
            result[-1] += " " + parts[0]
        else:
            result += parts
        option = len(parts) == 1 and re.fullmatch(r"-[a-z_]+", parts[0]) is not None
    return result


def fold(parts):
    """Lines of at most WIDTH characters where the words allow, joined by continuations."""
    lines, line = [], parts[0]
    for part in parts[1:]:
        if len(line) + 1 + len(part) + 2 > WIDTH:
            lines.append(line + " \\")
            line = "    " + part
        else:
            line += " " + part
    return "\n".join(lines + [line])


def reference_note(entries, corners):
    """Comment lines naming the register behind each clock's budgets."""
    references, plain = {}, []
    for _, command, words in entries:
        if command not in ("set_input_delay", "set_output_delay"):
            continue
        values = [word[1:] if word.startswith("=") else word.split(" ", 1)[1] for word in words]
        clock = values[values.index("-clock") + 1] if "-clock" in values else None
        if "-reference_pin" in values:
            pin = values[values.index("-reference_pin") + 1]
            references.setdefault(clock, pin)
        elif clock and clock not in plain:
            plain.append(clock)
    plain = [clock for clock in plain if clock not in references]
    if not references:
        return []
    if len(corners) > 1:
        corner_text = ", ".join(corners[:-1]) + " and " + corners[-1]
    else:
        corner_text = corners[0]
    note = ["# Each budget counts from the arrival of its clock at the register given by",
            f"# -reference_pin, the register nearest the mean arrival at {corner_text}:"]
    width = max(len(clock) for clock in references)
    note += [f"#   {clock:<{width}}  {pin}" for clock, pin in references.items()]
    if plain:
        text = f"{' '.join(plain)} reach no register of this level, so their budgets count from the clock edge."
        note += ["# " + line for line in textwrap.wrap(text, 74)]
    return note


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints with every value resolved.")
    parser.add_argument("--flow-sdc", required=True, help="the flow's constraints of the mode")
    parser.add_argument("--record", required=True, help="commands recorded while the timer read them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings, entries = read_record(args.record)
    time_unit = TIME_UNITS.get(round(math.log10(float(settings["units"][0]))))
    capacitance_unit = CAPACITANCE_UNITS.get(round(math.log10(float(settings["units"][1]))))
    if not (time_unit and capacitance_unit):
        raise SystemExit(f"FAIL: no SDC name for the session's units {settings['units']}")
    corners = settings["corners"][0].split()
    buses = {}
    for name in settings["ports"][0].split():
        match = re.fullmatch(r"(.+)\[\d+\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(name)

    flow_sdc = Path(args.flow_sdc).resolve()
    groups = paragraphs(flow_sdc.read_text().splitlines())
    placed = set()

    def recorded(block):
        found = [entry for entry in entries if block[1] <= entry[0] <= block[2]]
        placed.update(id(entry) for entry in found)
        return found

    # Title and origin
    title = []
    if groups and all(block[0] == "comment" for block in groups[0]):
        title = [block[3] for block in groups.pop(0)]
    try:
        source = flow_sdc.relative_to(ROOT)
    except ValueError:
        source = flow_sdc
    out = title[:1] + [
        f"# Generated by flow/handoff/resolve_sdc.tcl and write_resolved_sdc.py from {source}",
        "# on the routed views of this hand-off. Change that file and rerun make handoff",
        "# rather than edit this one.",
        "",
        "# Units",
        f"set_units -time {time_unit} -capacitance {capacitance_unit}",
    ]

    # Each paragraph of the flow's file, where it constrains anything
    for group in groups:
        runs, run = [], None
        for block in group:
            if block[0] == "comment":
                if run is None or run[1]:
                    run = ([], [])
                    runs.append(run)
                run[0].append(block[3])
            else:
                if run is None:
                    run = ([], [])
                    runs.append(run)
                run[1].append(block)
        # A label right above commands that constrain nothing goes with them
        lines = []
        for comments, commands in runs:
            found = [entry for block in commands for entry in recorded(block)]
            if found:
                lines += comments
                if any(re.match(r"\s*source\s", block[3]) for block in commands):
                    lines += reference_note(entries, corners)
                lines += [fold(tokens(command, words, buses)) for _, command, words in found]
            elif commands and comments and not comments[-1].endswith("."):
                lines += comments[:-1]
            else:
                lines += comments
        if any(not line.startswith("#") for line in lines):
            out += [""] + lines

    if len(placed) != len(entries):
        raise SystemExit(f"FAIL: {len(entries) - len(placed)} recorded commands lie outside {source}'s commands")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"Wrote {args.out} with {len(entries)} commands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
