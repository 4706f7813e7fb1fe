#!/usr/bin/env python3
"""Groups the failing paths of a timing report by the units they start and end in.

  timing_triage.py PATHS.rpt [--top N] [--csv FILE]

PATHS.rpt is the output of report_checks with one path for each endpoint. A unit is the instance path of a
register with its indexes folded (grp[2].pos[1].u_engine becomes grp[*].pos[*].u_engine), or the prefix of a
port.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


def unit_of(point):
    name, _, kind = point.partition(" (")
    name = name.replace("\\", "")
    if "port" in kind:
        found = re.match(r"([a-z]+_?[a-z]*?_)", name)
        return "port " + (found.group(1) if found else re.sub(r"\[\d+\]$", "", name))
    if "." not in name and "/" not in name:
        return "top"
    path = re.split(r"[./]", name)[:-1]
    return re.sub(r"\d+", "*", ".".join(path))


def read_paths(report):
    paths = []
    start = end = group = None
    for line in Path(report).read_text().splitlines():
        found = re.match(r"Startpoint: (.*)", line)
        if found:
            start, end, group = found.group(1), None, None
            continue
        found = re.match(r"Endpoint: (.*)", line)
        if found:
            end = found.group(1)
            continue
        found = re.match(r"Path Group: (\S+)", line)
        if found:
            group = found.group(1)
            continue
        found = re.match(r"\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)", line)
        if found and start and end:
            paths.append({"slack": float(found.group(1)), "start": start, "end": end, "group": group or ""})
            start = end = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--csv")
    args = parser.parse_args()

    paths = read_paths(args.report)
    if not paths:
        sys.exit(f"timing_triage: no path found in {args.report}")
    failing = [path for path in paths if path["slack"] < 0]
    groups = defaultdict(list)
    for path in failing:
        groups[(unit_of(path["start"]), unit_of(path["end"]))].append(path)

    worst = min(path["slack"] for path in paths)
    total = sum(path["slack"] for path in failing)
    print(f"{len(paths)} endpoints read, {len(failing)} failing, worst {worst:.1f} ps, total {total:.1f} ps")
    print()
    print(f"{'endpoints':>9} {'worst':>8} {'total':>10}  start unit -> end unit")
    ranked = sorted(groups.items(), key=lambda item: sum(path["slack"] for path in item[1]))
    for (start, end), members in ranked[:args.top]:
        print(f"{len(members):9d} {min(p['slack'] for p in members):8.1f} "
              f"{sum(p['slack'] for p in members):10.1f}  {start} -> {end}")
    if len(ranked) > args.top:
        print(f"{'':9} {'':8} {'':10}  and {len(ranked) - args.top} more groups")
    print()
    print("worst paths")
    for path in sorted(failing, key=lambda path: path["slack"])[:10]:
        print(f"{path['slack']:8.1f}  {path['start'].split(' (')[0]} -> {path['end'].split(' (')[0]}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["start_unit", "end_unit", "endpoints", "worst_ps", "total_ps"])
            for (start, end), members in ranked:
                writer.writerow([start, end, len(members), min(p["slack"] for p in members),
                                 round(sum(p["slack"] for p in members), 1)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
