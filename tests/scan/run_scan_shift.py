#!/usr/bin/env python3
# Scan shift run on a stitched netlist

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MACROS = os.path.join(HERE, "..", "..", "macros")
EXTRA = 200


class RunError(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise RunError("no chain table in " + path)
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(rise|fall)\s+(\d+)\s+(inverts|keeps)\s", line)
        if not match:
            raise RunError("unparsed line in %s: %s" % (path, line))
        number, length, polarity = int(match.group(1)), int(match.group(4)), match.group(5)
        if (polarity == "inverts") != (length % 2 == 1):
            raise RunError("chain %d: %s with %d flops" % (number, polarity, length))
        chains[number] = length
    if not chains:
        raise RunError("no chains in " + path)
    return chains


def module_ports(netlist, module):
    text = open(netlist).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise RunError("no module %s in %s" % (module, netlist))
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
        for name in declaration.group(5).split(","):
            ports[name.strip()] = (declaration.group(1), width)
    if not ports:
        raise RunError("no ports in module " + module)
    return ports


def write_dut(path, module, ports):
    if "scan_in" not in ports or "scan_out" not in ports:
        raise RunError("module %s has no scan_in or scan_out" % module)
    width = ports["scan_out"][1]
    if ports["scan_in"][1] != width:
        raise RunError("scan_in and scan_out widths differ")
    lines = ["module scan_dut (input clock, input [%d:0] scan_in, output [%d:0] scan_out);" % (width - 1, width - 1),
             "  %s dut (" % module]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif direction == "inout":
            raise RunError("inout port %s" % name)
        elif name.startswith("clk_") and bits == 1:
            value = "clock"
        elif name in ("test_mode", "scan_en"):
            value = "1'b1"
        else:
            # Resets stay asserted and data at zero; neither reaches a chain while scan_en is 1
            value = "%d'b0" % bits
        connections.append("    .%s(%s)" % (name, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return width


def write_table(path, width, chains):
    lines = ["localparam integer CHAINS = %d;" % width, "localparam integer EXTRA = %d;" % EXTRA,
             "function integer chain_length(input integer chain);", "  case (chain)"]
    for number in sorted(chains):
        lines.append("    %d: chain_length = %d;" % (number, chains[number]))
    lines += ["    default: chain_length = -1;", "  endcase", "endfunction"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlists, the level's first")
    parser.add_argument("--chains", required=True, help="the level's scan_chains report")
    parser.add_argument("--partition-chains", help="partition's scan_chains report, for a top")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=("iverilog", "verilator"), default="iverilog")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        print("Chains of %s: %s" % (args.top, " ".join("%d:%d" % item for item in sorted(chains.items()))))

        # A top's partition chains pass through its ports, 4 to a partition
        if args.partition_chains:
            inner = read_chains(args.partition_chains)
            for partition in range(args.partitions):
                for number, length in inner.items():
                    chains[partition * len(inner) + number] = length
            print("Partition chains: %s, %d copies" % (" ".join("%d:%d" % item for item in sorted(inner.items())), args.partitions))

        ports = module_ports(args.netlist[0], args.top)
        width = write_dut(os.path.join(args.out, "scan_dut.v"), args.top, ports)
        missing = [number for number in range(width) if number not in chains]
        if missing:
            raise RunError("no chain length for scan_out bits " + " ".join(map(str, missing)))
        write_table(os.path.join(args.out, "scan_chains.svh"), width, chains)
    except (OSError, RunError) as error:
        print("FAIL: %s" % error)
        return 1

    sources = [os.path.abspath(path) for path in args.netlist]
    sources += [os.path.abspath(args.cells), os.path.join(args.out, "scan_dut.v"), os.path.join(HERE, "scan_shift_tb.sv")]
    sources += sorted(os.path.join(MACROS, name) for name in os.listdir(MACROS)
                      if name.startswith("fake") and name.endswith(".sv"))
    if args.simulator == "iverilog":
        build = ["iverilog", "-g2012", "-o", "scan.vvp", "-s", "scan_shift_tb", "-I", args.out] + sources
        run = ["vvp", "-n", "scan.vvp"]
    else:
        build = ["verilator", "--binary", "-j", str(args.threads), "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "scan_shift_tb", "-I" + args.out, "-o", "scan_sim", "--Mdir", "obj"] + sources
        run = [os.path.join("obj", "scan_sim")]

    # Build, then run; a crash or time-out is a failure
    for step, command in (("build", build), ("run", run)):
        print("%s: %s" % (step, " ".join(command[:8]) + (" ..." if len(command) > 8 else "")))
        try:
            result = subprocess.run(command, cwd=args.out, capture_output=True, text=True, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print("FAIL: %s did not finish: %s" % (step, error))
            return 1
        output = result.stdout + result.stderr
        with open(os.path.join(args.out, step + ".log"), "w") as log:
            log.write(output)
        if step == "run":
            print(output.rstrip())
        if result.returncode != 0:
            if step == "build":
                print("\n".join(output.splitlines()[-20:]))
            print("FAIL: %s exited with %d" % (step, result.returncode))
            return 1
    if not re.search(r"^PASS: %d chains shift" % width, output, re.M):
        print("FAIL: no PASS line from the testbench")
        return 1
    print("PASS: %d chains of %s shift" % (width, args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
