#!/usr/bin/env python3
# Port removal for equivalence

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if header is None:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {' '.join(missing)}")

    # Drop the ports from the header
    kept = [name for name in names if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    # Turn their declarations into wires, so the drivers stay connected
    body_end = text.index("endmodule", start)
    body = text[start:body_end]
    for port in args.port:
        output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        if wire.search(body):
            body, count = output.subn("", body)
        else:
            body, count = output.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port}")
    text = text[:start] + body + text[body_end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"Removed {' '.join(args.port)} from {args.top}, wrote {args.out}")


if __name__ == "__main__":
    main()
