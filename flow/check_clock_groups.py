#!/usr/bin/env python3
"""Clock arrival by group on a finished layout against the tree's aims.

Port registers of each clock must lie within 5% of its period of the registers' mean arrival at every
corner, and every macro clock pin within 30 ps of its target. The flow aims nearer (flow/macro_clock.tcl), but it
moves a macro's clock a tree level or a buffer size at a time on estimated wires, and the routed wires move it
again by up to 30 ps. A miss passes as listed where the pending list has a row under its key,
clock_groups/REVISION/port_registers or clock_groups/REVISION/macro/banks or .../register_files, and a row of the
revision under which nothing fails is a failure."""

import argparse
import json
import re
import sys

from pending import own_rows

GROUP = re.compile(r"group (\S+)\s+(.+?)\s+(\S+)\s+(\d+) sinks\s+insertion\s+(-?[\d.]+) to\s+(-?[\d.]+) ps, "
                   r"mean\s+(-?[\d.]+), spread\s+(-?[\d.]+)$")
MACRO = re.compile(r"macro clock (\S+)\s+(-?[\d.]+) ps, target\s+(-?[\d.]+)$")
AIM = re.compile(r"macro clock aim ([\d.]+) ps, (\d+) beyond it$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--share", type=float, default=0.05, help="port skew limit as a share of the period")
    parser.add_argument("--macro-tolerance", type=float, default=30.0, help="ps from a macro's target")
    parser.add_argument("--pending", help="pending list whose rows without a colon are the project's own")
    parser.add_argument("--revision", default="base")
    args = parser.parse_args()

    try:
        pending = own_rows(args.pending) if args.pending else {}
    except (OSError, ValueError) as error:
        print(f"CLOCKS FAIL pending list: {error}")
        return 1
    prefix = f"clock_groups/{args.revision}/"
    listed = set()

    periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in json.load(open(args.design))["clocks"]}
    groups = {}
    macros = []
    aim = None
    tolerance = args.macro_tolerance
    failures = []
    with open(args.report) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = GROUP.match(line)
            if match:
                clock, group, corner, count, low, high, mean, _ = match.groups()
                groups[(clock, group, corner)] = (int(count), float(low), float(high), float(mean))
                continue
            match = MACRO.match(line)
            if match:
                macros.append((match.group(1), float(match.group(2)), float(match.group(3))))
                continue
            match = AIM.match(line)
            if match:
                aim = float(match.group(1))
                continue
            failures.append(f"line {number} not understood: {line}")

    corners = sorted({corner for _, _, corner in groups})
    if not corners:
        failures.append("no clock groups in the report")
    for clock, period in periods.items():
        limit = args.share * period
        for corner in corners:
            ports = groups.get((clock, "ports all", corner))
            everything = groups.get((clock, "all registers", corner))
            if not ports or not everything or not everything[0]:
                failures.append(f"{clock} {corner}: no port or register group")
                continue
            count, low, high, _ = ports
            mean = everything[3]
            worst = max(abs(low - mean), abs(high - mean)) if count else 0.0
            state = "ok" if worst <= limit else "over"
            print(f"CLOCKS port registers {clock} {corner}: {count} within {worst:.1f} ps of the mean "
                  f"{mean:.1f} ps, limit {limit:.2f} ({state})")
            if worst > limit:
                key = prefix + "port_registers"
                if key in pending:
                    listed.add(key)
                    print(f"CLOCKS LISTED port registers of {clock} at {corner}, pending as {key}")
                else:
                    failures.append(f"port registers of {clock} at {corner} {worst:.1f} ps from the mean")

    if aim is None:
        failures.append("no macro clock aim in the report")
    if not macros:
        failures.append("no macro clock pins in the report")
    for name, latency, target in macros:
        if abs(latency - target) > tolerance:
            key = prefix + "macro/" + ("banks" if name.startswith("u_bank") else "register_files")
            if key in pending:
                listed.add(key)
                print(f"CLOCKS LISTED macro clock {name} at {latency:.1f} ps, target {target:.1f} ps, pending as {key}")
            else:
                failures.append(f"macro clock {name} at {latency:.1f} ps, target {target:.1f} ps")
    if macros and aim is not None:
        worst = max(abs(latency - target) for _, latency, target in macros)
        print(f"CLOCKS macro clock pins: {len(macros)}, worst {worst:.1f} ps from target, tolerance {tolerance:.1f} "
              f"(the flow aims at {aim:.1f})")

    for key in sorted(pending):
        if key.startswith(prefix) and key not in listed:
            failures.append(f"pending row {key} lists a check that passes")
    for failure in failures:
        print(f"CLOCKS FAIL {failure}")
    print("CLOCKS FAIL" if failures else "CLOCKS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
