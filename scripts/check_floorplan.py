#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import glob
import json
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MAX_CHANNEL = 12.0
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_LIMIT = 0.66

# Expected sides and chains by level
PIN_SIDES = {
    "ulc_port": [(r"^(fh_|clk_rx$|rst_rx_n$)", "south"), (r".", "east")],
    "ulc_top": [
        (r"^(fh\d_|clk_rx\d$|rst_rx\d_n$)", "south"),
        (r"^(wt_|clk_core$)", "north"),
        (r"^cmb_", "east"),
        (r"^(cfg_|clk_cfg_phase$|scan_|test_mode$|rst_core_n$|rst_cfg_n$)", "west"),
    ],
}
CHAINS = {
    "ulc_port": {0: "clk_core rise", 1: "clk_core rise", 2: "clk_core rise", 3: "clk_rx rise"},
    "ulc_top": {32: "clk_core rise", 33: "clk_core rise", 34: "clk_core rise", 35: "clk_cfg rise", 36: "clk_cfg rise"},
}
LAYERS = {"ulc_port": ("M2", "M6", "M6"), "ulc_top": ("M2", "M7", "M9")}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif words and words[0] in ("SITE", "END") and len(words) >= 2 and words[1] in (name, "LIBRARY") or words[:1] == ["SITE"]:
                    name = None
                elif name and words and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:])
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        entry = {"master": match.group(2), "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / units, y=int(place.group(3)) / units, orient=place.group(4))
        components[match.group(1).replace("\\", "")] = entry

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        pins[match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in body,
        }

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            box = [int(match.group(i)) / units for i in range(2, 6)]
            blockages.append({"soft": "SOFT" in match.group(1), "box": box})

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+ ROUTED")[0])
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", (re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M) or re.match("", "")).group(0)))
    return die, components, pins, blockages, nets, special_layers


def side_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def trace_chains(components, pins, nets):
    """Walk each scan_out back to its scan_in through scan flops and buffers."""
    driver = {}
    pin_nets = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
            elif pin in ("QN", "Q", "Y"):
                driver[net] = (inst, pin)
    chains = {}
    for name in pins:
        match = re.match(r"scan_out\[(\d+)\]$", name)
        if not match:
            continue
        flops = []
        net = pins[name]["net"]
        start = None
        for _ in range(200000):
            source = driver.get(net)
            if source is None:
                break
            inst, pin = source
            if inst == "PIN":
                start = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
                break
            master = components[inst]["master"]
            if master.startswith("SDF"):
                flops.append(inst)
                net = pin_nets.get((inst, "SI"))
            elif master.startswith(("BUF", "INV", "HB")):
                net = pin_nets.get((inst, "A"))
            else:
                break
        chains[int(match.group(1))] = {"start": start, "flops": list(reversed(flops))}
    return chains


def read_chain_report(path):
    domains = {}
    if path and os.path.exists(path):
        for line in open(path).read().splitlines()[1:]:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit():
                domains[int(words[0])] = f"{words[1]} {words[2]}"
    return domains


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("--level", choices=["ulc_port", "ulc_top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", help="chain report of the stitch step")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    plan = json.load(open(args.plan))
    sizes, classes = read_sizes(glob.glob(os.path.join(PLATFORM_LEF, "*.lef")) + args.lef)
    die, components, pins, blockages, nets, special_layers = read_def(args.def_file)
    settings = dict(re.findall(r"^export (\w+)\s*\??=\s*(.*)$", open(args.config).read(), re.M))

    # Utilization of cells, taps and macros over the core
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: entry for name, entry in components.items() if classes.get(entry["master"], "").startswith("BLOCK")}
    cell_area = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1] for entry in components.values()
                    if entry["master"] in sizes and not entry["master"].startswith(("FILLER", "DECAP")))
    unplaced = [name for name, entry in components.items() if entry["status"] is None]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")
    if args.level == "ulc_port":
        planned = (plan["standard_area"] + plan["macro_area"]) / core_area
        check(abs(planned - plan["utilization"]) <= UTILIZATION_TOLERANCE,
              f"floorplan utilization {planned:.1%} of the core, target {plan['utilization']:.0%}")
        check(cell_area / core_area <= PLACED_UTILIZATION_LIMIT,
              f"placed utilization {cell_area / core_area:.1%}, at most {PLACED_UTILIZATION_LIMIT:.0%} after repair")
    else:
        # Channels between partitions and to the die edge
        boxes = []
        for name, entry in sorted(macros.items()):
            if entry["master"] == "ulc_port":
                width, height = sizes.get("ulc_port", plan["partition"])
                boxes.append((entry["x"], entry["y"], entry["x"] + width, entry["y"] + height))
        check(len(boxes) == 8, f"eight partitions placed ({len(boxes)})")
        if len(boxes) != 8:
            boxes = [(0, 0, 0, 0)] * 2
        xs = sorted({round(box[0], 3) for box in boxes})
        ys = sorted({round(box[1], 3) for box in boxes})
        width, height = plan["partition"]
        gaps = [xs[0] - die[0], xs[1] - xs[0] - width, die[2] - xs[-1] - width, ys[0] - die[1], ys[1] - ys[0] - height, die[3] - ys[-1] - height]
        check(all(0 <= gap <= MAX_CHANNEL for gap in gaps), f"channels {', '.join(f'{gap:.1f}' for gap in gaps)} um, at most {MAX_CHANNEL}")
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        check(1.8 <= ratio <= 2.2, f"outline {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, aspect {ratio:.2f}")

    # Macro keep-outs and orientation
    for key, entry in plan["macros"].items():
        matches = [(name, inst) for name, inst in macros.items() if inst["master"] == entry["master"]
                   and abs(inst["x"] - entry["location"][0]) < 0.2 and abs(inst["y"] - entry["location"][1]) < 0.2]
        check(len(matches) == 1, f"{key} ({entry['master']}) at {entry['location']}")
        if not matches:
            continue
        name, inst = matches[0]
        check(inst["orient"] == "N", f"{name} orientation {inst['orient']}, pins west facing the logic")
        width, height = sizes[entry["master"]]
        keep_out = [b for b in blockages if b["soft"] and abs(b["box"][2] - inst["x"]) < 0.01
                    and b["box"][1] <= inst["y"] + 0.01 and b["box"][3] >= inst["y"] + height - 0.01]
        wide = keep_out and keep_out[0]["box"][2] - keep_out[0]["box"][0] >= entry["keep_out"] - 0.001
        needed = entry["hold_pins"] * 5 * 0.27 * 0.27 / 0.5 / height
        check(bool(wide) and entry["keep_out"] >= needed,
              f"{name} keep-out on its pin side, {entry['keep_out']} um for {entry['hold_pins']} pins (needs {needed:.2f})")
    if args.level == "ulc_port":
        buffers = [inst for inst in macros.values() if inst["master"] == "fakeram_256x64"]
        east = max(inst["x"] + sizes["fakeram_256x64"][0] for inst in buffers) if buffers else 0
        check(bool(buffers) and die[2] - east <= 0.15 * (die[2] - die[0]), f"alignment buffers within 15% of the east edge ({die[2] - east:.1f} um)")
    else:
        for name, entry in plan["partitions"].items():
            inst = components.get(name)
            want = "N" if entry["orientation"] == "R0" else "FN"
            check(inst is not None and inst["orient"] == want, f"{name} orientation {inst and inst['orient']}, want {want}")
        for column in range(4):
            south, north = components.get(f"u_port{2 * column}"), components.get(f"u_port{2 * column + 1}")
            check(bool(south and north) and south["y"] < north["y"] and abs(south["x"] - north["x"]) < 0.01,
                  f"column {column}: u_port{2 * column} south of u_port{2 * column + 1}")

    # Pin sides
    wrong = []
    for name, pin in pins.items():
        if pin["special"] or pin["x"] is None:
            continue
        for pattern, side in PIN_SIDES[args.level]:
            if re.match(pattern, name):
                if side_of(pin, die) != side:
                    wrong.append(f"{name} ({side_of(pin, die)})")
                break
    check(not wrong, f"pins on their sides ({len(wrong)} wrong: {' '.join(wrong[:5])})")
    clock = pins.get("clk_core")
    if args.level == "ulc_port" and clock:
        middle = (die[1] + die[3]) / 2
        check(side_of(clock, die) == "east" and abs(clock["y"] - middle) <= 2.0, f"clk_core at {clock['y']:.1f} um, middle of the east edge {middle:.1f}")

    # Scan chains
    flops = [name for name, entry in components.items() if re.match(r"(DFF|SDF)", entry["master"])]
    plain = [name for name in flops if components[name]["master"].startswith("DFF")]
    check(not plain, f"every flop a scan flop ({len(plain)} plain, such as {' '.join(plain[:3])})")
    chains = trace_chains(components, pins, nets)
    domains = read_chain_report(args.chains)
    covered = set()
    for number, domain in CHAINS[args.level].items():
        chain = chains.get(number)
        ok = chain is not None and chain["start"] == number and chain["flops"]
        length = len(chain["flops"]) if chain else 0
        check(bool(ok), f"chain {number} ({domain}) runs scan_in to scan_out, {length} flops")
        if ok:
            covered.update(chain["flops"])
            check(domains.get(number) == domain, f"chain {number} domain {domains.get(number)}")
            check("u_sync_" not in chain["flops"][-1], f"chain {number} ends on {chain['flops'][-1]}, not a synchronizer")
    check(len(covered) == len(flops), f"flops on chains {len(covered)} of {len(flops)}")

    # Routing layers and supply pins
    low, high, supply = LAYERS[args.level]
    check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, want {low} to {high}")
    signal_layers = {pin["layer"] for pin in pins.values() if not pin["special"] and pin["layer"]}
    check(all(int(layer[1:]) <= int(high[1:]) for layer in signal_layers), f"signal pins on {' '.join(sorted(signal_layers))}")
    top_supply = max(special_layers, key=lambda layer: int(layer[1:])) if special_layers else None
    check(top_supply == supply, f"grid's top layer {top_supply}, want {supply}")
    if args.level == "ulc_port":
        supply_pins = {pin["layer"] for pin in pins.values() if pin["special"]}
        check(supply_pins == {supply}, f"supply pins on {' '.join(sorted(supply_pins))}")

    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
