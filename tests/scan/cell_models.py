#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY_GLOBS = ["asap7sc7p5t_*_%s_TT_*.lib*"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ModelError(Exception):
    pass


def used_masters(netlists):
    masters = set()
    for path in netlists:
        for match in re.finditer(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", open(path).read(), re.M):
            masters.add(match.group(1))
    return masters


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ModelError("unbalanced group")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = group_body(text, match.end() - 1)
    return cells


def expression(function):
    text = function.strip()
    if re.search(r"[^A-Za-z0-9_!*+^()' ]", text):
        raise ModelError("unexpected operator in function " + function)
    if "'" in text:
        raise ModelError("postfix inversion not handled: " + function)
    text = re.sub(r"\s+", " ", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Adjacent operands with only a space between them are an AND
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z0-9_(~])", r"\1 & ", text)
    text = re.sub(r"\b1\b", "1'b1", text)
    text = re.sub(r"\b0\b", "1'b0", text)
    return text


def pins_of(body):
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        state = re.search(r"state_function\s*:\s*\"([^\"]*)\"", pin_body)
        pins.append({
            "name": match.group(1),
            "direction": direction.group(1) if direction else None,
            "function": function.group(1) if function else (state.group(1) if state else None),
        })
    return pins


def model(name, body):
    pins = pins_of(body)
    ports = [pin for pin in pins if pin["direction"] in ("input", "output")]
    if not ports:
        raise ModelError("no pins in " + name)
    lines = ["module %s (%s);" % (name, ", ".join(pin["name"] for pin in ports))]
    for pin in ports:
        lines.append("  %s %s;" % (pin["direction"], pin["name"]))

    # Clock gate: enable latched while the clock is low
    if "clock_gating_integrated_cell" in body:
        names = {pin["name"] for pin in ports}
        if not {"CLK", "ENA", "SE", "GCLK"} <= names:
            raise ModelError("unexpected clock gate pins in " + name)
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;",
                  "endmodule"]
        return "\n".join(lines)

    # Flops update with nonblocking assignments, so a flop behind more clock
    # buffers never takes its neighbour's new value, as the kit's primitive
    # models can in a run without delays
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if flop:
        flop_body = group_body(body, flop.end() - 1)
        clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1).strip()
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
        if re.search(r"\b(clear|preset)\b", flop_body):
            raise ModelError("flop with clear or preset not handled: " + name)
        edge = "posedge"
        clock = clocked_on
        if clocked_on.startswith("!"):
            edge, clock = "negedge", clocked_on[1:].strip()
        if not re.fullmatch(r"\w+", clock):
            raise ModelError("unexpected clock %s in %s" % (clocked_on, name))
        state, inverse = flop.group(1), flop.group(2)
        lines += ["  reg %s;" % state,
                  "  wire %s = ~%s;" % (inverse, state),
                  "  always @(%s %s) %s <= %s;" % (edge, clock, state, expression(next_state))]
    elif re.search(r"\b(latch|statetable)\s*\(", body):
        raise ModelError("latch not handled: " + name)

    for pin in ports:
        if pin["direction"] == "output":
            if pin["function"] is None:
                raise ModelError("output %s of %s has no function" % (pin["name"], name))
            lines.append("  assign %s = %s;" % (pin["name"], expression(pin["function"])))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the standard cells that netlists use")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = used_masters(args.netlists)
    physical = sorted(master for master in masters if PHYSICAL.match(master))
    logic = sorted(master for master in masters if not PHYSICAL.match(master))
    print("Cells used: %d, physical %d" % (len(logic), len(physical)))

    # Read each threshold's libraries for the cells of that threshold
    cells = {}
    for suffix, vt in THRESHOLDS.items():
        wanted = {master for master in logic if master.endswith("_75t_" + suffix)}
        if not wanted:
            continue
        paths = []
        for pattern in LIBERTY_GLOBS:
            paths += sorted(glob.glob(os.path.join(LIBERTY_DIR, pattern % vt)))
        cells.update(read_cells(paths, wanted))
    missing = [master for master in logic if master not in cells]
    if missing:
        print("FAIL: no Liberty for " + " ".join(missing))
        return 1

    try:
        text = [model(name, cells[name]) for name in logic]
    except (ModelError, AttributeError) as error:
        print("FAIL: %s" % error)
        return 1
    text += ["module %s ();\nendmodule" % name for name in physical]
    with open(args.out, "w") as out:
        out.write("\n\n".join(text) + "\n")
    print("Wrote %d models to %s" % (len(text), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
