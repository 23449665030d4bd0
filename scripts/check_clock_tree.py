#!/usr/bin/env python3
# Insertion delay and skew of the clock trees

import argparse
import re
import sys

# Largest insertion delay (ps) by level and clock; clk_rx stands for clk_rx0 to clk_rx7
CAPS = {
    "ulc_port": {"clk_core": 595.0, "clk_rx": 595.0},
    "ulc_top": {"clk_core": 350.0, "clk_cfg": 420.0, "clk_rx": 595.0},
}
REQUIRED = {"ulc_port": ("clk_core", "clk_rx"), "ulc_top": ("clk_core", "clk_cfg")}
PARTITION_CAPS = {"clk_core": 595.0, "clk_rx": 595.0}
SKEW = 80.0
SKEW_ACROSS = 100.0
# The latency plan puts the clk_cfg registers at most this late after the top flops' mean
CFG_LAG = 60.0


class ReadError(Exception):
    pass


def read_arrivals(path):
    sinks = {}
    ports = {}
    header = None
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                raise ReadError("%s:%d: text after the end line" % (path, number))
            if words[0] == "corner" and len(words) >= 2:
                header = " ".join(words[1:])
            elif words[0] == "sink" and len(words) == 5:
                sinks.setdefault(words[1], []).append((words[2], words[3], float(words[4])))
            elif words[0] == "port" and len(words) == 4:
                ports.setdefault(words[1], {})[words[2]] = float(words[3])
            elif words[0] == "end" and words[1:3] == ["unread", "0"]:
                ended = True
            elif words[0] in ("unread", "end"):
                raise ReadError("%s:%d: the timer could not read an arrival: %s" % (path, number, line.strip()))
            else:
                raise ReadError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if header is None or not ended:
        raise ReadError("%s is cut short (no corner or end line); the timer may have stopped" % path)
    return header, sinks, ports


def family(clock):
    return re.sub(r"\d+$", "", clock)


def judge_level(level, header, sinks, failures):
    print("%s, %s" % (level, header))
    print("  %-10s %7s %9s %9s %9s %9s %7s" % ("clock", "sinks", "min ps", "mean ps", "max ps", "skew ps", "cap ps"))
    for clock in REQUIRED[level]:
        if not any(kind in ("flop", "macro") for kind, _, _ in sinks.get(clock, [])):
            failures.append("%s: no sinks of %s" % (level, clock))
    for clock in sorted(sinks):
        arrivals = [arrival for kind, _, arrival in sinks[clock] if kind in ("flop", "macro")]
        if not arrivals:
            continue
        cap = CAPS[level].get(family(clock))
        if cap is None:
            failures.append("%s: no insertion cap for clock %s" % (level, clock))
            continue
        low, high = min(arrivals), max(arrivals)
        skew = high - low
        verdict = "ok"
        if high > cap:
            failures.append("%s %s: insertion %.1f ps over %.0f" % (level, clock, high, cap))
            verdict = "FAIL"
        if skew > SKEW:
            failures.append("%s %s: skew %.1f ps over %.0f" % (level, clock, skew, SKEW))
            verdict = "FAIL"
        print("  %-10s %7d %9.1f %9.1f %9.1f %9.1f %7.0f  %s" % (clock, len(arrivals), low,
              sum(arrivals) / len(arrivals), high, skew, cap, verdict))
        gates = [arrival for kind, _, arrival in sinks[clock] if kind == "gate"]
        if gates:
            print("  %-10s %7d clock gates, %.1f to %.1f ps (not judged)" % ("", len(gates), min(gates), max(gates)))
        sources = [(pin, arrival) for kind, pin, arrival in sinks[clock] if kind == "source"]
        for pin, arrival in sources:
            print("  %-10s divider %s at %.1f ps starts a generated clock (not judged)" % ("", pin, arrival))
        macros = [arrival for kind, _, arrival in sinks[clock] if kind == "macro"]
        flops = [arrival for kind, _, arrival in sinks[clock] if kind == "flop"]
        core_flops = [arrival for kind, _, arrival in sinks.get("clk_core", []) if kind == "flop"]
        if clock == "clk_cfg" and level == "ulc_top":
            if not core_flops:
                failures.append("%s: no clk_core flops to set clk_cfg against" % level)
            else:
                lag = high - sum(core_flops) / len(core_flops)
                verdict = "ok" if lag <= CFG_LAG else "FAIL"
                if verdict == "FAIL":
                    failures.append("%s clk_cfg: latest register %.1f ps after the clk_core flops' mean, over %.0f" % (
                        level, lag, CFG_LAG))
                print("  %-10s latest register %.1f ps after the clk_core flops' mean (limit %.0f)  %s" % (
                    "", lag, CFG_LAG, verdict))
        if macros and flops:
            mean_flop = sum(flops) / len(flops)
            print("  %-10s %7d macro clock pins %.1f to %.1f ps ahead of the flops' mean" % (
                "", len(macros), mean_flop - max(macros), mean_flop - min(macros)))


def judge_across(top, partition, failures):
    _, top_sinks, top_ports = top
    _, part_sinks, _ = partition
    print("Across the levels: top arrival at each partition pin plus the partition's own insertion, registers and macros")
    for clock in ("clk_core",):
        pins = top_ports.get(clock, {})
        inner = [arrival for kind, _, arrival in part_sinks.get(clock, []) if kind in ("flop", "macro")]
        outer = [arrival for kind, _, arrival in top_sinks.get(clock, []) if kind in ("flop", "macro")]
        core_pins = {pin: arrival for pin, arrival in pins.items() if pin.endswith("/clk_core")}
        if not core_pins or not inner or not outer:
            failures.append("across: no %s arrivals at %s" % (clock, "partition pins" if not core_pins else "sinks"))
            continue
        everything = list(outer)
        for pin in sorted(core_pins):
            low = core_pins[pin] + min(inner)
            high = core_pins[pin] + max(inner)
            everything += [low, high]
            verdict = "ok" if high <= PARTITION_CAPS[clock] else "FAIL"
            if verdict == "FAIL":
                failures.append("across: %s sinks at %.1f ps, over %.0f" % (pin, high, PARTITION_CAPS[clock]))
            print("  %-24s pin %7.1f  sinks %7.1f to %7.1f ps  %s" % (pin, core_pins[pin], low, high, verdict))
        skew = max(everything) - min(everything)
        print("  %s top sinks %.1f to %.1f ps, every sink %.1f to %.1f ps: skew %.1f ps (limit %.0f)" % (
            clock, min(outer), max(outer), min(everything), max(everything), skew, SKEW_ACROSS))
        if skew > SKEW_ACROSS:
            failures.append("across: %s skew %.1f ps over %.0f" % (clock, skew, SKEW_ACROSS))

    # Each receive clock is asynchronous, so only its total insertion counts
    inner = [arrival for kind, _, arrival in part_sinks.get("clk_rx", []) if kind in ("flop", "macro")]
    for clock in sorted(top_ports):
        for pin, arrival in sorted(top_ports[clock].items()):
            if not pin.endswith("/clk_rx"):
                continue
            if not inner:
                failures.append("across: no clk_rx sinks in the partition")
                return
            high = arrival + max(inner)
            verdict = "ok" if high <= PARTITION_CAPS["clk_rx"] else "FAIL"
            if verdict == "FAIL":
                failures.append("across: %s sinks at %.1f ps, over %.0f" % (pin, high, PARTITION_CAPS["clk_rx"]))
            print("  %-24s pin %7.1f  sinks up to %7.1f ps  %s" % (pin, arrival, high, verdict))


def main():
    parser = argparse.ArgumentParser(description="Judge clock arrivals written by check_clock_tree.tcl")
    parser.add_argument("--port", action="append", default=[], help="partition arrivals, one file a corner")
    parser.add_argument("--top", action="append", default=[], help="top arrivals, one file a corner, in the order of --port")
    args = parser.parse_args()
    if not args.port and not args.top:
        print("FAIL: no arrival files given")
        return 1

    failures = []
    levels = {"ulc_port": [], "ulc_top": []}
    try:
        for level, paths in (("ulc_port", args.port), ("ulc_top", args.top)):
            for path in paths:
                print("Reading " + path)
                levels[level].append(read_arrivals(path))
    except (OSError, ReadError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1

    for level in ("ulc_port", "ulc_top"):
        for header, sinks, _ in levels[level]:
            judge_level(level, header, sinks, failures)
    if levels["ulc_port"] and levels["ulc_top"]:
        if len(args.port) != len(args.top):
            failures.append("across: give one partition file for each top file")
        for top, partition in zip(levels["ulc_top"], levels["ulc_port"]):
            if top[0].split()[0] != partition[0].split()[0]:
                failures.append("across: corners differ (%s, %s)" % (top[0], partition[0]))
                continue
            print(top[0])
            judge_across(top, partition, failures)

    if failures:
        for failure in failures:
            print("  " + failure)
        print("FAIL: %d clock limits missed" % len(failures))
        return 1
    print("PASS: insertion and skew within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
