#!/usr/bin/env python3
# Hand-off constraints against the flow's

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from write_resolved_sdc import paragraphs  # noqa: E402

# Slacks are printed to 0.01 ps, so a difference under half of that is rounding
TOLERANCE = 0.005
COMMANDS = {
    "set_units", "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_gating_check",
    "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_drive",
    "set_input_transition", "set_load", "set_fanout_load", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_min_pulse_width", "set_data_check", "set_sense",
    "set_max_time_borrow", "set_operating_conditions", "set_wire_load_model", "set_logic_zero",
    "set_logic_one", "set_ideal_network", "group_path",
}
GETTERS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}


def plain_faults(path):
    """Lines of the file that are not plain SDC: other commands, variables, procedures."""
    faults = []
    for group in paragraphs(Path(path).read_text().splitlines()):
        for kind, first, _, text in group:
            if kind == "comment":
                continue
            command = text.split()[0]
            if command not in COMMANDS:
                faults.append(f"line {first}: {command} is no SDC constraint")
                continue
            depth = 0
            for index, char in enumerate(text):
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                elif depth == 0 and char == "$":
                    faults.append(f"line {first}: a variable")
                elif depth == 0 and char == "[":
                    getter = re.match(r"\w*", text[index + 1:]).group(0)
                    if getter not in GETTERS:
                        faults.append(f"line {first}: [{getter} ...] is no object query")
    return faults


def words(line):
    """The words of a line written as a Tcl list, without nested braces."""
    return [word[1:-1] if word.startswith("{") else word for word in re.findall(r"\{[^{}]*\}|\S+", line)]


def read_figures(path):
    units, clocks, endpoints = None, set(), {}
    for line in Path(path).read_text().splitlines():
        fields = words(line)
        if fields[0] == "units":
            units = line
        elif fields[0] == "clock":
            clocks.add(line)
        elif fields[0] == "endpoint":
            _, min_max, clock, role, pin, slack = fields
            key = (min_max, "none" if clock == "-" else clock, role, pin)
            endpoints[key] = min(float(slack), endpoints.get(key, float("inf")))
    return units, clocks, endpoints


def constraints(path):
    """The distinct statements that write_sdc gave, one a line."""
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    return {" ".join(line.split()) for line in text.splitlines()
            if line.strip() and not line.startswith("#") and not line.startswith("current_design")}


def worst(endpoints, min_max):
    found = {}
    for (kind, clock, _, _), slack in endpoints.items():
        if kind == min_max:
            found[clock] = min(slack, found.get(clock, float("inf")))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare a hand-off SDC, as a plain timer reads it, with the flow's.")
    parser.add_argument("--sdc", required=True, help="the hand-off constraints")
    parser.add_argument("--flow", required=True, help="figures of the flow's constraints")
    parser.add_argument("--handoff", required=True, help="figures of the hand-off constraints")
    parser.add_argument("--corner", required=True, help="corner of the slack figures")
    args = parser.parse_args()
    name = Path(args.sdc).name
    faults = []

    print(f"Checking {name} for plain SDC")
    for fault in plain_faults(args.sdc):
        faults.append(f"{name} {fault}")

    print("Comparing units and clocks")
    flow_units, flow_clocks, flow_ends = read_figures(args.flow)
    units, clocks, ends = read_figures(args.handoff)
    if not (flow_units and flow_clocks and flow_ends):
        faults.append(f"the flow's figures in {args.flow} hold no units, clocks or endpoints")
    if units != flow_units:
        faults.append(f"units {units} against the flow's {flow_units}")
    for line in sorted(flow_clocks - clocks):
        faults.append(f"clock lost: {line}")
    for line in sorted(clocks - flow_clocks):
        faults.append(f"clock changed or added: {line}")
    print(f"  {len(clocks)} clocks, {len(flow_clocks)} in the flow's")

    print("Comparing the constraints as read")
    flow_statements = constraints(args.flow + ".sdc")
    statements = constraints(args.handoff + ".sdc")
    lost = flow_statements - statements
    added = statements - flow_statements
    for line in sorted(lost)[:10]:
        faults.append(f"constraint lost: {line[:160]}")
    for line in sorted(added)[:10]:
        faults.append(f"constraint changed or added: {line[:160]}")
    if len(lost) + len(added) > 20:
        faults.append(f"{len(lost)} constraints lost and {len(added)} changed or added in all")
    print(f"  {len(statements)} statements, {len(flow_statements)} in the flow's")

    print(f"Comparing constrained endpoints and their slack at {args.corner}")
    for min_max, check in (("max", "setup"), ("min", "hold")):
        count = len({key[3] for key in ends if key[0] == min_max})
        flow_count = len({key[3] for key in flow_ends if key[0] == min_max})
        print(f"  {check}: {count} endpoints, {flow_count} in the flow's")
    for key in sorted(set(flow_ends) - set(ends))[:10]:
        faults.append(f"endpoint lost: {' '.join(key)}")
    for key in sorted(set(ends) - set(flow_ends))[:10]:
        faults.append(f"endpoint added: {' '.join(key)}")
    differing = [key for key in set(ends) & set(flow_ends) if abs(ends[key] - flow_ends[key]) > TOLERANCE]
    for key in sorted(differing)[:10]:
        faults.append(f"slack {ends[key]:.2f} against the flow's {flow_ends[key]:.2f} ps at {' '.join(key)}")
    print(f"  {len(differing)} endpoints whose slack differs by more than {TOLERANCE} ps")

    print(f"  {'clock':<10} {'setup, flow':>12} {'hand-off':>10} {'hold, flow':>12} {'hand-off':>10}  (ps)")
    setup, flow_setup = worst(ends, "max"), worst(flow_ends, "max")
    hold, flow_hold = worst(ends, "min"), worst(flow_ends, "min")
    for clock in sorted(set(flow_setup) | set(flow_hold) | set(setup) | set(hold)):
        row = [figures.get(clock) for figures in (flow_setup, setup, flow_hold, hold)]
        text = [f"{value:.2f}" if value is not None else "-" for value in row]
        print(f"  {clock:<10} {text[0]:>12} {text[1]:>10} {text[2]:>12} {text[3]:>10}")
        for flow_value, value, check in ((row[0], row[1], "setup"), (row[2], row[3], "hold")):
            if (flow_value is None) != (value is None) or (value is not None and abs(value - flow_value) > TOLERANCE):
                faults.append(f"worst {check} of {clock}: {text[1 if check == 'setup' else 3]} against {text[0 if check == 'setup' else 2]}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"FAIL: {name} differs from the flow's constraints in {len(faults)} ways")
        return 1
    print(f"PASS: {name} reads on its own and times as the flow's constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
