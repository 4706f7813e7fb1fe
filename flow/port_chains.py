#!/usr/bin/env python3
"""Buffers between each input port and its first gate, by port group, from a layout's netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--ports", nargs="+", default=["oe_in", "upd_data", "upd_valid", "snap_ready"],
                        help="port groups to count")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    if not instances:
        sys.exit("port_chains: no instances in " + args.netlist)

    ports = {}
    for high, low, name in INPUT.findall(text):
        if name not in args.ports:
            continue
        bits = range(int(low), int(high) + 1) if high else [None]
        ports[name] = [name if bit is None else f"{name}[{bit}]" for bit in bits]
    missing = [name for name in args.ports if name not in ports]
    if missing:
        sys.exit("port_chains: no input " + " ".join(missing))

    print(f"{'ports':12} {'count':>5} {'buffers, ports':40} {'hold buffers':>12} {'longest':>8}")
    for group, names in ports.items():
        lengths = collections.Counter()
        holds = 0
        longest = 0
        for port in names:
            net = port
            length = 0
            while len(loads.get(net, [])) == 1:
                master, pins = instances[loads[net][0]]
                if not re.match(r"(BUF|HB)", master) or "Y" not in pins:
                    break
                length += 1
                holds += loads[net][0].startswith("hold")
                net = pins["Y"]
            lengths[length] += 1
            longest = max(longest, length)
        spread = ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items()))
        print(f"{group:12} {len(names):5d} {spread:40} {holds:12d} {longest:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
