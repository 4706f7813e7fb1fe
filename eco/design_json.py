#!/usr/bin/env python3
"""Write a design description of the patched copy that reads from the project's root: each source path of the
copy's description gets the copy's folder in front, so sign-off and synthesis run from the root on the patched
sources while constraints, flow settings and macro models stay the project's own."""

import argparse
import json
import sys
from pathlib import Path

SOURCE_KEYS = ("files", "inc")
BENCH_KEYS = ("files", "inc", "data")
FILE_KEYS = ("spec", "model")


def moved(path, folder):
    target = Path(folder) / path
    if not target.exists():
        sys.exit(f"design_json: {target} does not exist")
    return str(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design description inside the patched copy")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("out", help="description to write")
    args = parser.parse_args()

    design = json.load(open(args.design))
    for key in SOURCE_KEYS:
        design[key] = [moved(path, args.copy) for path in design.get(key) or []]
    bench = design.get("bench")
    if not bench:
        sys.exit(f"design_json: {args.design} has no bench")
    for key in BENCH_KEYS:
        bench[key] = [moved(path, args.copy) for path in bench.get(key) or []]
    for key in FILE_KEYS:
        if design.get(key):
            design[key] = moved(design[key], args.copy)
    if not design["files"]:
        sys.exit(f"design_json: {args.design} lists no source")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {args.out}, {len(design['files'])} sources and {len(bench['files'])} bench files "
          f"from {args.copy}")


if __name__ == "__main__":
    main()
