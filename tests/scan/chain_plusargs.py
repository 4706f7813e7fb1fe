#!/usr/bin/env python3
"""Turn the stitch's chain description into the scan flush bench's plusargs.

Each chain's length is its number of scan flops. SDFH has only QN, so every
element inverts, and a chain of odd length delivers the complement of what
entered it. Every scan flop of the netlist must stand in exactly one chain, but
the unused spare flops (spare_*), whose clock and scan pins are tied off. A
spare flop that a metal-only change has taken into a chain is described there
like any other.
"""

import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\(")
SPARE = "spare_"


def plain_name(name):
    """Instance name without Verilog's escape and without the database's escapes of brackets."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\([\[\]])", r"\1", name)


def read_description(path):
    chains = {}
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain, position, name = int(fields[0]), int(fields[1]), plain_name(fields[2])
            if name in seen:
                sys.exit(f"{path}:{number}: {name} stands in two places")
            seen.add(name)
            members = chains.setdefault(chain, [])
            if position != len(members):
                sys.exit(f"{path}:{number}: chain {chain} position {position} out of order")
            members.append(name)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def read_scan_flops(path):
    flops = set()
    with open(path) as handle:
        for line in handle:
            match = SCAN_FLOP.match(line)
            if match:
                flops.add(plain_name(match.group(2)))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain description of the stitch")
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--out", required=True, help="plusargs file for the bench")
    args = parser.parse_args()

    chains = read_description(args.chains)
    flops = read_scan_flops(args.netlist)
    described = {name for members in chains.values() for name in members}

    missing = sorted(described - flops)
    unchained = sorted(name for name in flops - described if not name.startswith(SPARE))
    for name in missing[:10]:
        print(f"scan chains: {name} is described but is no scan flop of the netlist")
    for name in unchained[:10]:
        print(f"scan chains: scan flop {name} stands in no chain")
    if missing or unchained:
        sys.exit(f"scan chains: {len(missing)} described flops missing, {len(unchained)} scan flops unchained")

    with open(args.out, "w") as handle:
        for chain in range(CHAINS):
            length = len(chains[chain])
            handle.write(f"+chain{chain}_length={length} +chain{chain}_invert={length % 2}\n")
            print(f"chain {chain:2d}  {length:5d} flops  {'inverting' if length % 2 else 'true'}")
    print(f"scan chains: {len(described)} scan flops in {CHAINS} chains")


if __name__ == "__main__":
    main()
