#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import sys
import tomllib
from pathlib import Path


def read_config(path, seen=None):
    seen = seen if seen is not None else set()
    path = Path(path)
    if path in seen:
        raise SystemExit(f"FAIL: {path} includes itself")
    seen.add(path)
    if not path.is_file():
        raise SystemExit(f"FAIL: no configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    configs = [config]
    # Follow includes, which are named from the project's root
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    for name in included:
        configs.extend(read_config(name, seen))
    return configs


def mode_constraints(config_path):
    files = []
    for config in read_config(config_path):
        for mode in config.get("mode", []):
            if not mode.get("sdc"):
                raise SystemExit(f"FAIL: mode {mode.get('name', '?')} of {config_path} lists no constraints")
            files.extend(mode["sdc"])
    if not files:
        raise SystemExit(f"FAIL: {config_path} has no [[mode]] with constraints")
    return files


def expected_views(level, config_path, corners):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.phys.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.lib" for corner in corners]
    names += [f"{level}_{corner}.spef" for corner in corners]
    names += [Path(sdc).name for sdc in mode_constraints(config_path)]
    return [Path(level) / name for name in names]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes and hashes.")
    parser.add_argument("--handoff", help="folder of the views, one subfolder a level")
    parser.add_argument("--level", nargs=2, action="append", default=[], metavar=("LEVEL", "CONFIG"),
                        help="a level and its sign-off configuration")
    parser.add_argument("--corners", nargs="+", default=["WC", "TC", "BC"])
    parser.add_argument("--source", nargs=2, action="append", default=[], metavar=("LEVEL", "DATABASE"),
                        help="routed database that a level's views come from")
    parser.add_argument("--out", help="manifest to write")
    args = parser.parse_args()

    if not (args.handoff and args.level and args.out):
        parser.error("--handoff, --level and --out are needed")

    # Check every expected view
    root = Path(args.handoff)
    expected = []
    for level, config in args.level:
        expected += expected_views(level, config, args.corners)
    faults = []
    rows = []
    for relative in expected:
        path = root / relative
        if not path.is_file():
            faults.append(f"missing {relative}")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"empty {relative}")
            continue
        print(f"Hashing {relative}", flush=True)
        rows.append((str(relative), size, sha256(path)))

    # A file that no rule writes is stale or foreign
    levels = {level for level, _ in args.level}
    listed = set(expected)
    if Path(args.out).resolve().parent == root.resolve():
        listed.add(Path(Path(args.out).name))
    for path in sorted(root.rglob("*")):
        relative = path.relative_to(root)
        if path.is_file() and relative not in listed:
            faults.append(f"unexpected {relative}")
        elif path.is_dir() and str(relative) not in levels:
            faults.append(f"unexpected folder {relative}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        Path(args.out).unlink(missing_ok=True)
        print(f"FAIL: {len(faults)} faults, no manifest written")
        return 1

    # Write the manifest
    width = max(len(name) for name, _, _ in rows)
    lines = ["# Written by scripts/write_manifest.py from the views below it"]
    for level, database in args.source:
        lines.append(f"# {level} from {database} sha256 {sha256(database)}")
    lines.append(f"{'view':<{width}}  {'bytes':>11}  sha256")
    lines += [f"{name:<{width}}  {size:>11}  {digest}" for name, size, digest in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"PASS: {len(rows)} views listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
