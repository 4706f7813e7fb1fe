#!/usr/bin/env python3
"""Copy a stitched netlist with the scan input of one chain element left open."""

import argparse
import re
import sys

from chain_plusargs import SCAN_FLOP, plain_name, read_description


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description of the stitch")
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True, help="netlist copy with the cut")
    args = parser.parse_args()

    members = read_description(args.chains)[args.chain]
    if args.position >= len(members):
        sys.exit(f"chain {args.chain} has only {len(members)} elements")
    target = members[args.position]

    cut = False
    inside = False
    with open(args.netlist) as source, open(args.out, "w") as copy:
        for line in source:
            match = SCAN_FLOP.match(line)
            if match:
                inside = plain_name(match.group(2)) == target
            if inside and not cut and ".SI(" in line:
                line = re.sub(r"\.SI\([^)]*\)", ".SI()", line)
                cut = True
            if inside and line.rstrip().endswith(";"):
                inside = False
            copy.write(line)
    if not cut:
        sys.exit(f"no SI pin of {target} found in {args.netlist}")
    print(f"scan input of chain {args.chain} element {args.position} ({target}) left open in {args.out}")


if __name__ == "__main__":
    main()
